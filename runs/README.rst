Runs
====

``runs.csv`` holds one row for every run of the flow or of the sign-off
command that reached a stage worth keeping, failed runs included. Each run
that decided something also gets a short record in this folder, and its row
names it.

Table
-----

========  =====================================================================
column    contents
========  =====================================================================
run       run name, ``r`` and a number in the order of the runs of its level
          (``r1``)
date      UTC date of the run, as YYYY-MM-DD
level     ``join_partition`` or ``join_initializer``
stage     last stage reached: ``synth``, ``floorplan``, ``place``, ``cts``,
          ``route``, ``eco``, ``final`` or ``signoff``
wns_ps    worst setup slack at the slow corner in ps, from the stage's report
tns_ps    total negative setup slack in ps
hold_ps   worst hold slack at the fast corner in ps
overflow  global route overflow, in edges
drc       router DRC violations after detailed routing
area_um2  standard-cell and macro area in um2
commit    short hash of the checkout, with ``+`` when the working tree
          differed from it
record    file name of the run's record, empty if there is none
========  =====================================================================

A cell stays empty when the stage did not produce the figure. A figure is
copied from the run's own report and never estimated. Where a figure rests
on an abstract or typical-only SRAM model, the record says that it is an
estimate.

Records
-------

A record is named after what its runs decided (``partition_synthesis.rst``)
and names each of its runs as ``runs.csv`` does. It gives in a few paragraphs
what the runs were meant to decide, the failing paths or the report lines
that matter, the cause, the fix that followed, and a table of the figures
before and after. It also says what failed or went
unchecked. Layout pictures go in ``images/`` and are named after the run.

Rows and records are added as runs are made and are never rewritten. A run
that is repeated after a fix gets a new row.

Run r025 is a rehearsal of ``.ci/run`` on a clean clone with no home folder,
on commit 7b39011: all 11 steps passed in 40 minutes (testbench and mutants of
the top 16 minutes, mutants of the partition 10, both levels to GDS 5.5, the
early sign-off of both levels 5.6, equivalence of both levels under a minute).
Its routed slacks are the router's own extraction.
