Top-level sign-off
==================

The top was first judged by groups while the partition's whole run went on.
r028 (timing, placement, macros, grid, routing, structure, crossings, size and
equiv, 28 min on two cores) passed slack at every corner in both modes
(+80.8 ps setup, +8.3 ps hold) and failed two checks:

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 161 s
           fail unlisted/func: 90 crossings with no [[crossing]] entry: u_reset_control.unit_reset_n[9] (clk)
           to u_core_reset_seen.first_stage (ring_clk), u_start_handshake.acknowledge (clk) to ...
   FAIL  equiv        5 of 6 items passed, 215 s
           fail macros: 8 of 784 macro inputs differ from the synthesised netlist: u_partition0/scan_in[0], ...

The crossings are the start and status handshakes between the ring and the
core and the core's reset state taken into the ring clock. Each request,
acknowledge and the reset state pass a two-flop synchronizer, and the start
command and status snapshot are held while the synchronized request takes
them. They are now listed with these schemes and reasons. Scan insertion runs
chains 0 to 7 through the top's own flops before the first partition, which
rewires the partitions' scan inputs. They only shift while scan_en is high, so
they are held low beside scan_en in the equivalence check. Both checks then
passed. DRC and LVS of the top's GDS, with the partitions' own layout in all
four copies, passed on their own (60 min on four cores):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3562 s
           note: the deck ran on 364 of the die's 1820 windows; --seed draws others
           note: 300337 markers lie in 14 rules that stock blocks break too, and are not judged

Static drop at the top
----------------------

The first whole run of the top (r030) passed every check that it reached
before the drop, and failed there:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1814 s
           fail drop/VDD: 4.6204 % (at most 2.5), 32.3 mV at u_partition1 (370.431, 249.345)
           note: static, with ideal supplies: VDD at the 980 points of power.sources; VSS at the 1540 points

The analysis feeds each partition copy its own run's power (88.3 mW) into the
partition's M6 pin straps at the partition's centre. The currents in its
report run along every pin strap towards x = 370.431 um and converge on the M7
straps nearest that line. The M8 and M9 straps stood 10.8 um apart for each
rail, so a 16 um bump pad covered one VDD strap but two VSS straps, which is
why VDD had 980 source points and VSS 1540.

The run was stopped and the mesh was changed: M8 and M9 straps 5.4 um apart
for each rail, so that every pad covers three straps of its rail, and M7
straps 3.6 um apart, which spreads a partition's current over three times as
many straps. A drop estimate in OpenROAD (``flow/checks/ir_estimate_top.tcl``)
that feeds the partitions and the bumps as the sign-off does ranked the
choices on r030's layout:

===============================  =================  ===============
mesh (M8 and M9 / M7 pitch)      worst partition    drop
===============================  =================  ===============
10.8 / 10.8 um (r030)            0.6620 V           5.4%
5.4 / 10.8 um                    0.6756 V           3.5%
5.4 / 5.4 um                     0.6829 V           2.4%
5.4 / 3.6 um                     0.6865 V           1.9%
===============================  =================  ===============

The estimate read the r030 grid 5.7 mV lower than the sign-off did. Its
figures for the top's own cells in the east strip fall far below the
sign-off's on the same layout, and were not used. M8 and M9 straps 1.6 um wide
at 3.6 um were not tried, since they leave 0.2 um between the rails.

The rebuilt top (r032, 2 min) routed with no violation. The extra M7 straps
cost setup slack at the router's own extraction, from +73.4 ps to +46.3 ps,
and hold stayed at +6.5 ps. The second whole run (r033) followed.

r033 (49 min on eight cores, ``--record``) passed every check:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1577 s
           note: static, with ideal supplies: VDD at the 2485 points of power.sources; VSS at the 2450 points
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS join_initializer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================  ============  ============
figure              r030          r033
==================  ============  ============
static drop VDD     4.62%         1.70%
static drop VSS     2.36%         1.31%
setup slack (SS)    +80.8 ps      +55.8 ps
hold slack (FF)     +8.3 ps       +7.4 ps
power               386 mW        387 mW
mutants caught      29 of 30      30 of 30
==================  ============  ============

The drop and power rest on the SRAMs' typical-only views and are estimates.
Flat timing on r032 gave +41.9 ps setup and +6.5 ps hold across both levels.
A rehearsal of the CI steps on a clean clone of commit 09e38af with no home
folder (r034) passed 12 of 12 steps in 42 minutes.

Surviving mutants
-----------------

The mutation checks pass their bars at both levels. Each survivor of the
last runs on this RTL was worked through:

===========================================  ==========================================================
mutant                                       outcome
===========================================  ==========================================================
extension operands, slot exponent select     caught by the limits run once the Schur-flag case spreads
bit 1 stuck at 0 (top)                       row exponents over a slot of every partition
Schur unit, ``x_order == 15`` bit 2 stuck    equivalent by argument: the extra order-0 step rewrites
                                             values that row j never saturates
load queue occupancy reset to 2              not observable at the ports: the stale writes are cleared
                                             by the load engine's start, three or more cycles later
``g_lead[5]`` stuck at 1                     equivalent: over all 2^19 normalized values the leading
                                             one lies between bits 33 and 36, so bit 5 is always set
load engine word count bit 0 stuck at 0      equivalent: a slot's count never passes 128
drain engine bypass of the buffer-free flag  not caught and not equivalent: the refill read moves one
                                             cycle later and shows only as write timing under
                                             back-pressure, which neither the specification nor the
                                             model states; the bench checks that timing as a bound only
ingest ``skip_repeat[14]`` stuck at 0        unreachable in a bench run: it needs 16,384 repeated
                                             symbols
normalizer ``join_exp_write`` stuck at 1     equivalent by argument: the extra write repeats the same
                                             exponent a few cycles later
Schur unit ``s_valid`` on every row          equivalent by argument: the extra chains recompute
                                             identical results from held operands
===========================================  ==========================================================

None of the equivalence arguments was proved formally. The drain engine's
survivor stays open as a weakness of the bench, since a test needs a stated
drain timing. Before the Schur-flag change every case but one held only row
exponents of 0 or 1, so the block-exponent logic was barely exercised.
