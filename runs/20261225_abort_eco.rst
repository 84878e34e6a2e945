Release 1.1 join abort as an ECO on the released top
=====================================================

Run r040 put release 1.1 (the join abort, ``eco/abort/rtl.patch``) into the
routed and filled top of release 1.0 with ``make abort-eco`` at commit
1b7c768. The start layout was release 1.0's ``9_finish.odb`` and its netlist,
and the patched netlist was the one that ``make abort-synth`` writes. Both
were taken from an existing build through the make variables of
``flow/abort.mk``:

.. code-block:: sh

   make abort-eco ABORT_START_DB=.../join_initializer/results/9_finish.odb \
     ABORT_START_NETLIST=.../join_initializer/results/join_initializer.v \
     ABORT_RELEASE_NETLIST=.../join_initializer/synth/join_initializer.v \
     ABORT_NETLIST=.../join_initializer_abort/synth/join_initializer.v \
     KIT_DIR=.../kit PARTITION_VIEWS=.../join_partition/results

The whole target took 92 s on four threads, with a peak of 2.2 GB. The cone
difference took 15 to 20 s for each of its two runs, and the layout stage 59 s
after its timing of the start layout.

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

Layout
------

The stage routed the edit, timed it on extracted wires, repaired slew, and
then padded only the endpoints that missed hold on extracted wires:

.. code-block:: text

   eco: after the edit, setup 46.4 ps, hold -32.8 ps, 9 slew, capacitance or fanout violations
   eco: hold -32.8 ps at u_sequencer.flag_tone[7]$_DFFE_PP_/D, 4 buffers
   eco: hold -16.9 ps at u_sequencer.flagged$_DFFE_PP_/D, 3 buffers
   eco: 149 cells added, 59 removed, 0 resized, 0 moved, 299 nets rerouted

An earlier run used the router's own hold repair at that point. It read
hundreds of unchanged scan inputs as violations on its wire estimates and
added 277 buffers. On extracted wires this version has five misses, and the
padding added 19 buffers.

==============================  ===============  ===============
figure                          release 1.0      after the ECO
==============================  ===============  ===============
worst setup slack, slow         +46.3 ps         +46.3 ps
worst hold slack, slow          +30.5 ps         +15.8 ps
worst setup slack, fast         +237.3 ps        +237.3 ps
worst hold slack, fast          +6.5 ps          +3.0 ps
cells added                                      149 (95 copied,
                                                 35 slew buffers,
                                                 19 hold buffers)
cells removed, resized, moved                    59, 0, 0
router violations, antennas                      0, 0
top flops in chains 0 to 7      1918 to 1919     1918 to 1921
top flops in chain 8            150              153
==============================  ===============  ===============

The worst hold after the ECO is at ``u_sequencer.flag_tone[5]``, one of the
registers that moved from the removed gate's branch to its clone's.

Checks
------

======================================  ===========================================
check                                   result
======================================  ===========================================
``make equiv-abort`` on the ECO         EQUIVALENT, exit 0, against the patched RTL
``make equiv-abort`` on release 1.0's   NOT-EQUIVALENT, exit 1
netlist (bad input)
scan shift through all nine chains      PASS (``make scan-shift-top`` on the ECO
                                        netlist)
reset check of the ECO netlist          PASS, 6 control outputs known
cone difference on bad inputs           exit 1 each: the patched netlist with
                                        ``--expect-empty``, an unparsed line, an
                                        unknown cell, a renamed block, an undriven
                                        net
refactored finish stage on release      DEF, netlist and SPEF equal to release
1.0's ``8_eco.odb``                     1.0's, GDS equal but for its dates
======================================  ===========================================

A scratch run gave the patched netlist a different enable for the gate of the
held status bits, so that the cone difference had to add a clock gate. The new
gate took its clock from the leaf of the nearest start gate and its test
enable from the scan enable tree, and the stage routed it clean. That run
exercised a path that release 1.1 itself does not take.

What was not checked
--------------------

No sign-off run was made, so the frozen, crossing and timing checks of the
sign-off command have not seen this layout. The shift mode was not timed. The
retry after a pin without access (DRT-1231) never ran, since the router did not
stop. The legalizer moved 17 new cells by up to 55.9 um from their wanted
places because the rows around the sequencer are full, and timing was met
regardless.
