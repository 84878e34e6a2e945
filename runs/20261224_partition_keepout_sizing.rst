Partition keep-out and core size
================================

These runs took the partition from a clean build folder to GDS and timing
views with ``make layout`` (checkout 3699cd8 plus the working tree), after
two changes to its floorplan. Figures are from the stage reports and from
``make check-floorplan``.

Keep-out
--------

The partition's process-monitor keep-out was placed at a fixed local x of
91.236 um, set in ``flow/partition.mk`` for the first estimate of the top
outline. The outline follows the partition's size, so the box had moved. The
floorplan check, which derives the box from ``flow/top/outline.tcl`` for the
partition's own die, failed the last routed layout of ``build/part``
(218.538 x 146.340 um), whose box belonged at 123.636 um:

.. code-block:: text

   FAIL keepout_blockages      placement blockage missing, routing blockages missing on {M1 M2 M3 M4}
   FAIL keepout_rows           30 rows cross it
   FAIL keepout_instances      1892 instances inside (FILLER_0_2266 FILLER_0_2288 ...)
   FAIL keepout_shapes         10164 M1 to M4 shapes inside (grid, wires, pins)

The partition flow now takes the box from the outline script itself. Once
the floorplan has sized the die, ``partition_keepout`` in
``flow/partition/common.tcl`` runs ``flow/top/outline.tcl`` in an interpreter
of its own with the die's width and height, and reads
``keepout_local_x0``, ``keepout_local_x1`` and the deeper of the two
channel-facing depths. Every stage that needs the box (floorplan, grid, pins,
placement) asks the same procedure, and the outline script is a dependency of
every partition stage, so a change of the outline rebuilds the partition.
``KEEPOUT_X``, ``KEEPOUT_WIDTH`` and ``KEEPOUT_DEPTH`` are gone from
``flow/partition.mk``.

Core size
---------

The floorplan sizes the core for 63% from the synthesized area, with an
allowance for the tree, repair and hold buffers. The run of ``build/part``
was sized for 15% of growth and ended at 61.3%, which puts the real growth,
taps included, at 11.8% (10.5% before the taps' 1.2%). The allowance is now
10.5%, which gave a core of 213.354 x 142.290 um in place of
216.378 x 144.180 um.

================================  ==================  ==================
figure                            build/part (r10)    r011
================================  ==================  ==================
die                               218.538 x 146.340   215.514 x 144.450
keep-out, local x                 91.236 (stale)      121.476 to 151.476
keep-out depth                    9.012               9.012
utilization, final                61.3%               62.8%
logic cells after routing         79,947              79,223
SLVT share                        18.1%               17.7%
setup at placement / tree         22.6 / 6.5 ps       23.3 / 4.7 ps
setup / hold, routed              not kept            36.9 / 11.8 ps
setup / hold, extracted (final)   50.0 / 1.4 ps       58.0 / -3.1 ps
router violations                 0                   0
floorplan check                   4 failed            0 failed
================================  ==================  ==================

The routed layout routes without violation and global routing left no edge
over capacity. The check passed every item on r011: keep-out blockages on
M1 to M4, no row, cell or M1 to M4 shape in the box, pin sides, macro
orientation, utilization (62.8%, 63% within 3 points), eight whole chains of
1,989 or 1,990 flops, M6 as the highest signal layer and 17.7% SLVT. A clean
rebuild gave the same figures.

Hold after extraction
---------------------

The finish stage of r011 reads hold at the fast corner as missed by up to
3.1 ps on six endpoints, though the repair on routed wires in ``7_route``
ended at +11.8 ps. A session with the fast corner alone, as sign-off times
it, read the same six:

.. code-block:: text

   u_core.u_normalizer.out_wr_data[104]$_DFF_P_/SI   100.2   97.1   -3.1 (VIOLATED)
   ctl_join_line_q[2]$_DFF_P_/D                      107.9  104.9   -3.0 (VIOLATED)
   ctl_join_line_q[3]$_DFF_P_/D                      106.6  104.9   -1.8 (VIOLATED)
   u_core.u_reduction.final_im[0][22]$_DFF_P_/SI     100.9   99.6   -1.2 (VIOLATED)
   u_core.u_normalizer.pending_word[18]$_DFFE_PP_/SI 100.4   99.5   -1.0 (VIOLATED)
   u_core.u_normalizer.stage_shifted[118]$_DFF_P_/SI  99.9   99.8   -0.1 (VIOLATED)

Four are scan hops from one flop's output straight into the next one's scan
input, and two are the ``ctl_join_line`` port registers. r014 raised the hold
margin of the repair on routed wires from 10 to 25 ps. That repair added
12,501 hold buffers and read +25.1 ps, the utilization rose to 65.6%, and the
finish stage read the same six endpoints with the same slack. The change was
taken back.

The two readings differ in the coupling capacitance alone. Extracted with the
couplings listed, as the finish stage and the view writer do, the routed
layout of r011 reads -3.1 ps; extracted without the list, as the repair on
routed wires does, it reads +11.8 ps, and the scan hop above +29.8 ps. There
the clock nets come out slower (the hop's two clocks at 128 and 146 ps rather
than 74 and 91 ps), and the launching flop's clock to output grows from
23.5 to 46.5 ps.

OpenROAD's own timer, reading the finish stage's SPEF (couplings listed) with
the fast libraries alone, also read +11.8 ps and +29.8 ps, and sign-off's
slack check on r011 (r019) passed with +11.6 ps of hold. The six endpoints
are met, and the finish stage's reading was the outlier. The timing views had
been written from that reading too. ``20261224_extraction_for_timing.rst``
gives the fix.
