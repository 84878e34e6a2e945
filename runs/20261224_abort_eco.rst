Release 1.1 join abort as an ECO on the released top
=====================================================

Runs r040 to r043 put release 1.1 (the join abort, ``eco/abort/rtl.patch``)
into the routed and filled top of release 1.0 with ``make abort-eco``. The
start layout was release 1.0's ``9_finish.odb`` with its netlist, and the
patched netlist was the one that ``make abort-synth`` writes. Both were taken
from an existing build through the make variables of ``flow/abort.mk``:

.. code-block:: sh

   make abort-eco ABORT_START_DB=.../join_initializer/results/9_finish.odb \
     ABORT_START_NETLIST=.../join_initializer/results/join_initializer.v \
     ABORT_RELEASE_NETLIST=.../join_initializer/synth/join_initializer.v \
     ABORT_NETLIST=.../join_initializer_abort/synth/join_initializer.v \
     KIT_DIR=.../kit PARTITION_VIEWS=.../join_partition/results

From a clean ECO folder the target took 92 s on four threads, with a peak of
2.2 GB (r040). The cone difference took 15 to 20 s for each of its two runs,
and the layout stage about 70 s after its timing of the start layout.

Cone difference
---------------

A first version matched nets by structural signatures alone. Against release
1.0's own synthesis it found 1,886 register inputs and 8,474 register clocks
changed, because the layout's repair had rebuilt gates (an AND3 as two AND2,
for example) and the signature depended on pin order. Ordering the inputs by
their own signatures brought this to 1,712 and 100. The rest are equal
functions of different structure, so every point whose signature differs is
now simulated on 4,096 random vectors of graded densities and, where the
values agree, proved by the SMT solver. The self-test then read:

.. code-block:: text

   eco_cones: 1720 compare points proved equal by the solver
   eco_cones: 0 data points and 0 register clocks changed, 0 registers added, 0 removed

Release 1.1 against the same layout:

=========================================  ======
figure                                     value
=========================================  ======
registers changed in data                  16
registers changed in clock or enable       35
registers changed (both counted once)      50
registers added                            8
start gates whose enable moved             5
new clock gates                            0
cells copied (8 scan flops among them)     95
start cells removed by the sweep           59
=========================================  ======

The sweep removed ``clockgate$_332``, a clone of ``clockgate$_331`` whose
registers all moved, with its three tree buffers. The held command bit
``u_start_handshake.command_abort`` hangs on ``clockgate$_360``, whose enable
moved, and the new held and snapshot bits of the status word hang on the
branches of the other bits.

Hold
----

The stage routes the edit, times it on extracted wires, repairs slew, and
then pads the endpoints that miss hold on extracted wires. An earlier run used
the router's own hold repair at that point. It read hundreds of unchanged scan
inputs as violations on its wire estimates and added 277 buffers. On
extracted wires the present stage finds five misses after the edit.

r040 (commit 1b7c768) padded only the misses below zero and read +3.0 ps of
fast-corner hold. Sign-off's slack check on that layout (r041) failed by
0.8 ps at one endpoint that the ECO had made worse without touching its nets,
since a slew buffer now drives the release's hold buffer ahead of it:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 467 s
           fail hold/func/FF: -0.000768 ns (at least 0), u_start_handshake.start_line[0]$_DFFE_PP_/QN
           to u_sequencer.flag_tone[5]$_DFFE_PP_/SI; 1 of 32231 endpoints miss, by 0.000768 ns in all

From commit 89af929 the stage keeps the post-route ECO's margin of 10 ps at
every endpoint whose hold the ECO made worse, and leaves the 11 endpoints that
the start layout already had under that margin as they are (r042):

.. code-block:: text

   eco: after the edit, setup 46.4 ps, hold -32.8 ps, 9 slew, capacitance or fanout violations
   eco: hold -32.8 ps at u_sequencer.flag_tone[7]$_DFFE_PP_/D, 5 buffers
   eco: hold 2.9 ps at u_sequencer.flag_tone[5]$_DFFE_PP_/SI, 1 buffers
   eco: 157 cells added, 59 removed, 0 resized, 0 moved, 312 nets rerouted

Before and after
----------------

The stage's figures are from its own extraction (``-for_timing``), as the
finish stage reads them. The sign-off figures are from
``signoff run --only slack,electrical`` on a copy of the top's configuration
pointed at the ECO's hand-off files (r043), and for release 1.0 from its
release run r036.

===============================  ===============  ===============
figure                           release 1.0      after the ECO
===============================  ===============  ===============
setup, slow, stage               +46.3 ps         +46.3 ps
hold, slow, stage                +30.5 ps         +27.8 ps
setup, fast, stage               +237.3 ps        +237.3 ps
hold, fast, stage                +6.5 ps          +6.5 ps
setup, sign-off                  +55.8 ps         +53.4 ps
hold, sign-off (func and shift)  +7.4 ps          +7.4 ps
electrical, sign-off                              13 of 13 passed
cells added                                       157 (95 copied,
                                                  35 slew buffers,
                                                  27 hold buffers)
cells removed, resized, moved                     59, 0, 0
router violations, antennas                      0, 0
top flops in chains 0 to 7       1918 to 1919     1918 to 1921
top flops in chain 8             150              153
===============================  ===============  ===============

Checks
------

======================================  ===========================================
check                                   result
======================================  ===========================================
``make equiv-abort`` on the ECO         EQUIVALENT, exit 0, against the patched RTL
(r040 and r042)
``make equiv-abort`` on release 1.0's   NOT-EQUIVALENT, exit 1
netlist (bad input)
scan shift through all nine chains      PASS (``make scan-shift-top`` on r042's
                                        netlist)
reset check of r042's netlist           PASS, 6 control outputs known
cone difference on bad inputs           exit 1 each: the patched netlist with
                                        ``--expect-empty``, an unparsed line, an
                                        unknown cell, a renamed block, an undriven
                                        net
finish procedures of the ECO, run as    DEF, netlist and SPEF equal to release
release 1.0's finish stage on its       1.0's, GDS equal but for its dates
``8_eco.odb``
======================================  ===========================================

The finish stage of release 1.0 was moved into those procedures for these
runs and then restored as released, so that make rebuilds release 1.0 from its
frozen scripts. The procedures (``flow/top/finish_steps.tcl``) now serve the
ECO stage alone.

A scratch run gave the patched netlist a different enable for the gate of the
held status bits, so that the cone difference had to add a clock gate. The new
gate took its clock from the leaf of the nearest start gate and its test
enable from the scan enable tree, and the stage routed it clean. That run
exercised a path that release 1.1 itself does not take.

Clean run r044
--------------

Run r044 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on a fresh
clone of commit cd7dbc5, with ``build/`` linked to an empty folder and an
empty HOME, from 23:04 to 01:52. It rebuilt both levels of release 1.0 and
then release 1.1's ECO, and its finished DEFs of both tops were byte for byte
those of the build above. It gave:

.. code-block:: text

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL join_initializer-abort (not signed off): 25 passed; failed: power, ir, parasitics, clocks; not applicable: lock, antenna, rebuilt, faults, record

Every project script passed on both tops, release 1.1's among them: the
frozen table equal to the cone difference, the floorplan (chain 8 at 153
flops, SLVT 1.8%), routed results (+46.3 ps, +6.5 ps, no router violation),
scan shift through every chain, the reset checks, flat timing (+41.9 ps
setup at SS, +6.5 ps hold at FF) and ``make targets``. On release 1.1 the
sign-off command passed frozen (pins, outline and placement unchanged but the
59 listed cells), goals (157 cells added against 190, 59 removed against 59,
383 nets rerouted against 1,520, none moved or resized), crossings (95, the
command bit in the qualified crossing of the command word), equiv, rtl,
gatesim, bench, coverage, mutants (30 of 30, 17 of 20), slack (+53.4 ps,
+7.4 ps), electrical, DRC, LVS and levels. Four checks failed:

.. code-block:: text

   parasitics  SS 17 of 47115 loaded nets have no or partial parasitics (unrouted or open?): _14688_, _14706_, _16453_, _16631_, _16633_ and 12 more
   power       the parasitics do not fit the layout (instance u_status_handshake.snapshot\[78\]$_DFFE_PP_:SI not found)
   ir          (same)
   clocks      slew/func/TT 110.41 ps (at most 60), u_sequencer.done$_DFFE_PP_/CLK; 11 of 15506 pins over

The first three have one cause. The stage created the new flops under the
names that the patched netlist gives them, with plain brackets
(``snapshot[78]``), while the layout's own cells carry escaped brackets
(``snapshot\[4\]``), as the netlist reader stores them. The extracted
parasitics escape every bracket, so their pins on the 8 new flops matched no
cell, and the 17 nets that reach those pins read as partial. The stage now
stores new names escaped. The lookup of a plain name still finds them.

The clock slew fails at the 11 sinks of the clock gate of ``flag_tone``,
whose output drives its registers with no buffer. The cone difference moved
five more registers onto it (``done``, ``committed``, ``flagged`` and
``flag_tone[6]`` and ``[7]``), because their enable is now that gate's, and the
one-drive gate then drove 11 clock pins at 110.4 ps at TT against 60. The
stage now gives three or more new sinks on a gate's own output a leaf buffer
of their own (``abort_clock_buffer_1``, BUFx4), so that the gate keeps its
six start sinks and one buffer input.

Fix checked on the layout, r045
-------------------------------

Run r045 was ``signoff run signoff/join_initializer_abort.toml --only
frozen,placement,routing,parasitics,power,ir,clocks,slack,electrical -j 8`` on
the working build after ``make abort-eco`` with both fixes (153 cells added,
59 removed, none moved or resized, 375 nets rerouted, 0 router violations,
one leaf buffer). Frozen, placement, routing, slack (+53.0 ps, +7.4 ps) and
electrical passed. Parasitics, power and IR now pass; they failed in that run
only on their pending rows of r044, which are removed. The power and drop
figures of that run (33.4 mW, 0.52%) rest on no workload, since the bench did
not run there, and are not comparable with r044's.

The clock slew check still fails, on fewer pins:

.. code-block:: text

   slew/func/TT: 84.576 ps (at most 60), u_status_handshake.held[78]$_DFFE_PP_/CLK; 4 of 15506 pins over

The two new held bits have their clock from a leaf of the held word's gate,
and the legalizer placed them away from their siblings in the full rows
around the status logic. The leaf buffer rule, which asks for three new sinks,
did not apply to them. This stays open in ``signoff/pending`` and is the next
work: a leaf buffer for any new sink placed far from its leaf's sinks, or a
placement of the new flops nearer their leaf, checked with ``--only
clocks``.

What was not checked
--------------------

Release 1.1 at the fixed commit has not had its whole clean run, so it is not
signed off yet. The retry after a pin without access (DRT-1231) never ran,
since the router did not stop. The legalizer moved 17 new cells by up to 55.9
um from their wanted places because the rows around the sequencer are full,
and timing was met regardless.
