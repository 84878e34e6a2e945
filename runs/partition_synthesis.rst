Partition synthesis
===================

These runs took the partition, ``join_partition``, from the RTL in
``rtl/common`` and ``rtl/partition`` through the partition flow while that
RTL was still being written on 2026-12-23, before it was committed (checkout
39d9dbb plus the working tree). Each run used the RTL as it stood when it
started, so the runs differ in RTL as well as in flow settings. Synthesis ran
at the slow corner (SS, 0.63 V, 100 C) with the functional constraints.

Commands
--------

.. code-block:: sh

   make -f flow/partition.mk part-synth     # first synthesis, run r1
   make -f flow/partition.mk part-place     # r1 to r3
   make -f flow/partition.mk part-finish    # r4 onwards, to GDS
   make -f flow/partition.mk part-views     # timing views, after r5

First synthesis
---------------

The first synthesis (r1, RTL of 22:10 UTC) gave the figures below, from the
netlist and from the stage report ``1_synth.cells.rpt``, whose areas are
those of the LEF outlines.

==============================  ==================================
figure                          value
==============================  ==================================
cells (macros included)         105,919
registers                       15,654
clock gates (ICGx1)             1,688, for 10,578 register bits
SRAM macros                     12 (8 fakeram7_128x64, 4 fakeram_256x64)
standard-cell area              15,441 um2
macro area                      5,698 um2
LVT / RVT / SLVT cells          30% / 70% / 0%
slack estimated by synthesis    -527 ps
==============================  ==================================

Synthesis reported the clock out of reach (FLOW-042) and aimed at a longer
period for every path. The worst path ran from ``u_core.u_operands.chain_exp``
to ``u_core.u_reduction.y_sum_max`` through about 45 cells:

.. code-block:: text

   Startpoint: u_core.u_operands.chain_exp[2]$_DFFE_PP_
   Endpoint: u_core.u_reduction.y_sum_max[6]$_DFF_P_
                               1484.6   data arrival time
                                855.3   data required time
                               -629.3   slack (VIOLATED)

At placement r1 missed by 465.9 ps. The failing endpoints lay almost all in
the extension core (1,080 in ``u_core.u_schur``, 980 in the lanes, 778 in
``u_core.u_reduction``), and because the clock was relaxed the correlator's
read-modify-write adder was built as a ripple chain and missed by 151 ps.

Later runs
----------

Slacks are the worst at the slow corner for setup and at either corner for
hold, in ps. Placement, tree and global-route figures rest on the router's
estimates. The extracted figures come from a fresh extraction of the routed
layout in ``8_finish``, which OpenROAD's own extraction of the same DEF
matched to 0.1 ps (r5).

===  =====  ========  =========  ==========  =========  ========  =========  ======================
run  RTL    cells     Vt         placement   tree       global    detailed   extracted setup / hold
===  =====  ========  =========  ==========  =========  ========  =========  ======================
r1   22:10  105,919   L R        -465.9
r2   22:25  114,869   L R        -243.7      -258.0
r3   22:31  94,182    L R        -96.2       -119.8     -107.9    not run
r3s  22:31  89,707    L R SL     -4.3
r4   22:41            L R SL     29.6        15.6       11.9      0 DRC
r5   22:47  94,321    L R SL     27.4        12.2       12.5      0 DRC      43.4 / -21.9
r6   23:00  95,403    L R SL     16.5        19.5       15.3      0 DRC      56.5 / -23.4
r7   23:00  95,403    L R SL     16.5        20.7       9.4       0 DRC      47.1 / -26.1
r8   23:24  67,372    L R SL     23.2        2.4        9.4       0 DRC      79.1 / -9.7
r9   23:38  67,372    L R SL     23.2        17.9       14.1      0 DRC      24.0 / 3.1
r10  23:41  67,289    L R SL     22.6        6.5        10.5      0 DRC      50.0 / 1.4
===  =====  ========  =========  ==========  =========  ========  =========  ======================

The cell count is that of synthesis. r3 stopped before detailed routing,
because global routing left -107.9 ps, below the flow's -50 ps limit. r4 has
no cell count on record.

Last run
--------

r10 is the run that the flow's make files now give, kept in
``build/part/r10``. Its worst setup paths at placement run inside the Schur
unit (``u_core.u_schur.u_multiplier.product_im[12]`` to
``u_core.u_schur.g_lead_q[0]``, +22.6 ps) and the lanes' multipliers.

================================  ======================================
figure                            r10
================================  ======================================
cells at synthesis                67,289, of which 15,913 registers
clock gates                       1,721, for 10,799 register bits
standard-cell area at synthesis   10,842 um2, and 1,160 um2 more as scan
core / die                        216.378 x 144.180 / 218.538 x 146.340 um
utilization, final                61.3% (cells, taps and macros, no fill)
logic cells after routing         79,903, SLVT 18.1%
clock tree                        latency 239 to 256 ps, skew 17.8 ps
scan                              8 chains of 1,989 or 1,990 flops
scan_en                           782 buffers, largest fanout 48
global routing                    no edge over its adjusted capacity
detailed routing                  0 violations
extracted setup / hold            +50.0 ps / +1.4 ps
M1 to M4 wires in the keep-out    none (DEF of ``7_route``)
================================  ======================================

Causes and fixes
----------------

SLVT. With LVT and RVT alone r3 missed by 96 ps at placement. With SLVT
added the same RTL missed by 4.3 ps (r3s), but setup repair raised the SLVT
share to 24.4%. The flow now holds the share to 24% of the logic cells after
every setup repair, turning back the SLVT cells with most slack and repairing
again without threshold swaps. On r3s that gave +3.1 ps at 24.0%. In r8 the
share after routing was 18.6%.

Hold after extraction. The router's estimates, even with the extraction rules
read, put clocks at the SRAMs and at the input port registers 20 to 53 ps
earlier against their launching registers than extraction does. r5 ended
with 138 hold misses on extracted wires (port registers ``load_data_q``,
-21.9 ps, and SRAM data inputs), though the estimates showed +6.1 ps. Giving
each SRAM its own BUFx12f, fed two levels above its registers (r6 to r8), and
asking the SRAM inputs for 60 ps more hold during repair, with a general hold
margin of 16 ps, cleared the SRAM inputs in r8 and left 18 misses at port
registers (``reset_n`` -9.7 ps, ``load_data_q`` up to -4.1 ps). From r9 the
port registers get 30 ps more as well and the general margin is 10 ps, which
met hold on extracted wires (+3.1 and +1.4 ps), with about 8,300 hold
buffers in r10, 5,845 of them at the tree stage.

Tree. The SRAMs' clock pins are taken off before the tree is built and hung
on the register tree after it. An early version followed clock gates while
looking for the nearest leaf and put six SRAMs behind gates (r2), which would
have gated their clocks; it now follows buffers only.

Not checked
-----------

Only the early sign-off run was made, on r10's placed DEF (``signoff run
signoff/join_partition.toml --early``). Lock, placement (taps), constraints
and exceptions passed. The sdc check failed on every port, because the
configuration gives no ``[[timing.port]]`` entry for the partition's budgets
(0 to 545.4 ps in func, 0 to 6 ns in shift), driver and load. No whole
sign-off run was made on these layouts, and no equivalence check. The SRAM
views are typical only, so every SRAM figure is an estimate. The flow leaves
``scan_en`` free, so that shift paths are repaired together with functional
ones. Shift mode was timed once, on r10's routed layout with the shift
constraints and extracted wires (setup +3,686 ps, hold +1.4 ps). There the
registers behind clock gates are untimed, since the gates' test enable is held
at 1, and sign-off times them.
