Extraction for timing reports and views
=======================================

The partition's finish stage and its view writer time the routed layout from
a fresh extraction. On r011 that extraction handed the timer a list of
coupling capacitances, and the router's timer then read the fast corner far
quicker than sign-off does. The partition's registers were clocked at 74 to
91 ps instead of 128 to 146 ps, hold showed six misses of up to 3.1 ps, and
the fast view gave the partition's clock tree 88 to 102 ps. The same layout
read without the list, and OpenROAD's timer reading the SPEF with the list,
both gave +11.8 ps of hold.

Sign-off settled it. Its slack check on r011 (r019, ``--only slack``, both
modes at every corner, 12 min on two cores) passed all 36 items:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 744 s
   figures: period_ns=0.909 setup_slack_ns=0.047635 hold_slack_ns=0.011628

In its slow-corner reports the registers are clocked about 209 ps after the
clk pin, where the slow view had given 152 to 184 ps. The views were thus
shortening the partition's tree by 25 to 50 ps. At the top that hides hold at
the partition inputs, and the tree builder balanced the copies against too
short a delay, so their registers would have run about 50 ps behind the
top's, beyond the 30 ps that the port budgets allow.

At the top the same effect showed at the staging SRAMs. Read afresh at the
fast corner with the list, the routed top of r013 missed hold by 35.5 ps at
``u_staging.g_bank[3].u_sram.u_macro/ce_in``. OpenROAD's timer on the same
SPEF read +5.0 ps overall and +27.2 ps there, as did the router's timer
without the list. The stage's own report (+10.6 ps) came from the routing
session, whose fast corner carried clock arrivals of over 300 ps, and agreed
with neither.

Fix
---

``EXTRACT_TIMING_ARGS`` in ``tools/tools.mk`` now makes the extraction that
feeds the timer leave the list of couplings out. The partition's finish
stage times with it (its SPEF is still written with the couplings), the view
writer extracts with it, and the top's routing stage times its final
extraction with it. In a fresh session the top's routed layout then reads
the same hold as the routing session (+6.0 ps against +5.96 ps).

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
partition, finish stage setup / hold   58.0 / -3.1 ps  36.0 / 11.8 ps
partition, sign-off slack (r019)       47.6 / 11.6 ps  (same layout)
slow view, partition clock tree        152 to 184 ps   231 to 259 ps
fast view, partition clock tree        88 to 102 ps    141 to 152 ps
top, copies' registers from the mean   -9.7 to -5.0    -24.2 to +0.7
top, clk register mean arrival (slow)  542.9 ps        589.9 ps
top setup / hold at placement          68.0 / -0.6 ps  35.2 / -5.4 ps
top setup / hold after the tree        50.8 / 10.0 ps  30.6 / 10.0 ps
top setup / hold, routed               85.6 / 10.6 ps  84.5 / 6.0 ps
top cells after routing                42,919          48,389
top hold buffers                       8,626           12,928
top router violations                  0               0
=====================================  ==============  ==============

The "before" top figures are r013's own report. The partition layout did
not change (r020 reran only the finish stage and the views). The top's tree
now starts the copies' clk pins at 327 to 352 ps to meet their 238 ps tree.
A ``make layout`` from empty build folders (4 min 45 s on six threads)
gave the same figures, and ``make check-routed`` passed both levels. Global
routing of r021 again left no edge over capacity (its tightest place,
at 108%, is in the east strip), and ``make check-floorplan`` passed every
item at both levels.

What is open
------------

Hold buffers now take 1,021 um2 of the top, 17% of its synthesized cell
area. About three quarters of them stand in front of scan inputs: the top's
registers spread over 25 ps at the slow corner, where the tree is balanced,
but over 60 ps at the fast corner (309 to 369 ps in a session of that corner
alone), and a scan hop between registers on different leaves needs several
buffers. In that session the copies' registers lay 18.6 to 27.5 ps before
the top's mean, within the 30 ps, but the tree stage checks the slow corner
only. Sign-off's slack check was run on
the partition only. The top's slack and a flat timing of both levels were
not run.
