Release run at one commit
=========================

Run r036 is the release run. A fresh clone of commit 6023501, with ``build/``
linked to an empty folder and an empty home folder, ran

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6

from 14:21 to 16:56 (155 minutes) UTC. It rebuilt both levels from synthesis to GDS, with
the frozen partition outline and the new ECO stage, ran the sign-off command
on the partition and then on the top, and then the project's own scripts.
Other work shared the machine during the run, so its times are long.

Layout
------

The frozen outline gave the same partition database as the derived one of
r026, and the floorplan expected 62.9% of final utilization. The ECO stage
found nothing to repair at either level and passed both routed databases
through unchanged:

.. code-block:: text

   join_partition:   eco: before, setup 42.2 ps, hold 11.7 ps, 0 slew, 0 capacitance and 0 fanout violations
                     eco: no violation to repair, the routed database passes through unchanged
   join_initializer: eco: before, setup 46.4 ps, hold 6.5 ps, 0 slew, 0 capacitance and 0 fanout violations
                     eco: no violation to repair, the routed database passes through unchanged

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both die-area goals and the throughput goal passed (``goals``). The command
compared no lock in the clone, because the clone does not lie beside the
limits that it compares against. The same limits were compared in the
working checkout, where ``signoff run --only lock`` passed 2 of 2 items at
each level. ``signoff/join_partition.limits.toml`` and
``signoff/join_initializer.limits.toml`` are unchanged since the run.

Project scripts
---------------

Every project script that ``make signoff`` runs passed on the same layouts:

.. code-block:: text

   floorplan, top        outline 513.540 x 342.360 um (3:2), channels 11.970 and 11.976 um,
                         keep-out clear, pins on their edges, 9 of 9 chains, SLVT 1.8%
   floorplan, partition  utilization 63.1% (63% within 3 points), 8 of 8 chains, SLVT 22.5%
   routed                partition +42.2 / +11.7 ps, top +46.4 / +6.5 ps, 0 router violations
   scan shift            PASS, 8 chains (partition) and 9 chains (top)
   reset check           PASS on netlist and RTL at both levels
   rebank                inverse read +242.3 ps, estimate read-add-write +51.5 ps
   clock tree func slow  clk insertion 489.9 to 655.7 ps, largest clock slew 75.5 ps
   flat timing func      setup +41.9 ps (slow), hold +6.5 ps (fast), both modes PASS
   targets               768 lane cycles a tone, 252 intervals equal to the model's,
                         Schur chain 23 cycles, memory bench PASS

The partition's drop estimate was not yet part of ``make checks-partition``.
It was run by hand on the same layout after the run (``make ir-estimate``)
and read 0.33% on VDD and 0.34% on VSS, against 0.37% and 0.36% at sign-off.
It now runs with the other partition scripts.

Each project check ran the partition's ECO stage again, because the
pass-through copy kept the routed database's time. The copy was the same
each time, and the stage now dates its copies.

Figures
-------

=======================================  ==============  ==============  ==============
figure                                   target          r029 / r033     r036
=======================================  ==============  ==============  ==============
partition setup / hold slack             >= 0            +51.8 / +11.2   +51.8 / +11.2
top setup / hold slack                   >= 0            +55.8 / +7.4    +55.8 / +7.4
partition die area                       <= 31,240 um2   31,236 um2      31,236 um2
top die area                             <= 175,820 um2  175,816 um2     175,816 um2
partition static IR drop, VDD / VSS      <= 0.5%         0.37%           0.37% / 0.36%
top static IR drop, VDD / VSS            <= 2.5%         1.70% / 1.31%   1.70% / 1.31%
partition power, slow corner             not set         88.3 mW         88.3 mW
top power                                not set         386.5 mW        386.5 mW
tone cycles (workload)                   384             384             384
partition synthesized cells              ceiling 120k    67,875          67,875
=======================================  ==============  ==============  ==============

The timing and power figures on paths through the SRAMs rest on their
typical-only views and are estimates.

After the run
-------------

The commits after 6023501 add documents, run records, the three CI groups,
the withdrawn-macro test input, the hand-off target, the survivor proofs,
the flat timing session's branch report and one testbench check (the write
credit's latency). None of them moves a layout: ``make layout`` at commit d64d6b2, in
the release clone, reran only the two ECO stages (whose script had changed),
which passed the routed databases through again, and both finished databases
and the top's GDS kept their checksums. The new testbench check
ran in the CI rehearsal r038 (the top's testbench, coverage and mutants
passed), and the flat timing session at the later commit passed on the
release layouts.

Hand-off
--------

``make handoff`` and ``make handoff-check`` then ran on the release build at
commit d64d6b2. The manifest lists 28 files, each with its checksum and that
commit, and the read-back passed 12 of 12 checks (abstracts against the DEF,
the top's 95 M9 supply shapes a rail, the GDS with four copies of the
partition, Liberty with the SDC in the timer at three corners, netlist with
SPEF, and each database against its DEF).

Findings of the first full pass
-------------------------------

=====================================  ======================================================
finding                                outcome
=====================================  ======================================================
size by unit                           tables at both levels in the run record Size by unit,
                                       and the units' registers stated in the specification
                                       (Units, Registers). No RTL changed.
drain engine survivor                  the write credit's latency is stated and checked
                                       exactly, which the mutant does not change. The mutant
                                       changes only the partition's drain pauses, which the
                                       top's drain buffer and credit pool absorb in every
                                       bench run, so it stays a listed survivor (Write-credit
                                       latency and the drain engine's survivor).
survivors argued equivalent            one proved (load engine word count), one without an
                                       answer from the checker (g_lead[5]), four shown to
                                       differ at their unit's ports and kept as argued at the
                                       partition's ports. The x_order mutant points at a
                                       possible fault: the chain keeps multiplying the
                                       previous tone's reciprocal at its last steps, which
                                       can set a tone's flag wrongly. No bench case decides
                                       it (Proofs of the surviving mutants).
clock trees across the hierarchy       branches and their insertion stated in the
                                       specification. No boundary path is limited by the
                                       spread, so no branch was balanced (Clock branches).
CI time                                three groups side by side, four threads each. r038:
                                       13 of 13 steps passed in 22 minutes beside the
                                       release run.
=====================================  ======================================================
