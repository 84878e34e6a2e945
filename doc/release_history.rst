Release history
===============

Each release of the joining initializer but release 1.4.1 was signed off at
its own commit by one ``make signoff`` from a clean checkout. You rebuild a release in a clean
checkout of its commit with ``build/`` linked to an empty folder, and you find
the current release in the `README <../README.md>`_. Every figure below stays
with the run that gave it. Timing and power figures that touch the SRAMs rest
on their typical-only views and are estimates.

Release 1.0
-----------

Release 1.0 is commit 6023501. It places four copies of the partition under
the top with the core clock at 909 ps (1.1 GHz). One ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of that commit (run r036, record
``runs/20261224_release.rst``) gave::

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project script passed on those layouts: floorplan and SLVT, routed
results, scan shift at both levels, four-state reset checks, flat timing with
the clock trees, rebanked read paths and ``make targets``. The partition's drop
estimate was not yet in that run's script list, so it was run by hand on the
same layout and read 0.33% (VDD) and 0.34% (VSS). Both levels were signed off
again in runs r044 and r048.

Commits after 6023501 that add documents, run records, CI grouping, the
hand-off target, the survivor proofs and one testbench check move no layout.
On the release build, ``make layout`` at such a commit reruns only the ECO
stages, which pass the routed databases through again, and the finished
databases and the top's GDS keep their checksums. The ECO stage of both levels
was exercised on real hold misses in run r035 (-8.7 ps to +11.2 ps).

``make handoff`` builds the hand-off into ``build/handoff/`` (GDS, LEF,
Liberty at three corners, netlists, SPEF, SDC, databases and the release's
macro list, with a checksum manifest), and ``make handoff-check`` reads it
back. The `integration notes <integration.rst>`_ describe it, with a note per
rebanked buffer. The withdrawn-macro check in CI was seen to fail on
``tests/cases/withdrawn/``.

.. list-table:: Release 1.0 targets and results
   :header-rows: 1
   :widths: 22 26 40 12

   * - Target
     - Required
     - Measured
     - Run
   * - core clock at SS (0.63 V, 100 C), partition
     - 909 ps, setup and hold in both modes
     - setup +51.8 ps, hold +11.2 ps at sign-off
     - r036
   * - core clock, top
     - 909 ps
     - setup +55.8 ps, hold +7.4 ps at sign-off, both modes, slow and fast
       corners
     - r036
   * - core clock, flat over both levels
     - 909 ps
     - setup +41.9 ps at SS, hold +6.5 ps at FF, both modes (``make
       flat-timing``)
     - r036
   * - ring clock
     - 125 MHz (8 ns)
     - met at sign-off in both modes
     - r036
   * - port budgets (``ef_`` 360 ps, ``cs_`` 450 ps, ``ring_`` 3.2 ns)
     - as written in the SDC
     - met at the top's sign-off, ports clocked within the command's bar
     - r036
   * - clock trees, flat
     - not set
     - clk 489.9 to 655.7 ps insertion at SS (296.2 to 405.3 ps at FF),
       ring_clk 102.1 to 128.7 ps, largest clock slew 75.5 ps (``make
       flat-timing``)
     - r036
   * - SLVT cells
     - at most 25%
     - partition 22.5%, top 1.8%
     - r036
   * - partition outline and utilization
     - at most 31,240 um2, 63%
     - 215.838 x 144.72 um (31,236 um2, frozen), 63.1%
     - r036
   * - top outline
     - at most 175,820 um2, 3:2
     - 513.54 x 342.36 um (175,816 um2)
     - r036
   * - top channels between partitions
     - at most 12 um
     - 11.970 um and 11.976 um
     - r036
   * - routing layers
     - partition M1-M6, top M1-M7, supply M8-M9
     - held by the floorplan check and the routing check
     - r036
   * - static IR drop
     - 0.5% in a partition, 2.5% at the top, 3% in all
     - partition 0.37% (VDD) and 0.36% (VSS), top 1.70% (VDD) and 1.31%
       (VSS)
     - r036
   * - Schur chain
     - at most 28 cycles
     - 23 cycles at two lanes (24 at five)
     - r036, ``make targets``
   * - tone period
     - 768/lanes rounded up, at most 775 lane cycles a tone
     - 384 cycles at two lanes, 768 lane cycles
     - r036
   * - per-tone cycle counts
     - equal to the reference model's
     - 252 intervals equal in the workload run
     - r036, ``make targets``
   * - buffer latencies after the rebank
     - unchanged
     - inverse read reaches the lane operand registers in the macro's read
       cycle (+242.3 ps), estimate read-modify-write in two cycles
       (+51.5 ps), memory bench passes
     - r036, ``make rebank-paths``
   * - cells
     - estimate about 60,000 a partition and 30,000 top (270,000 in all),
       corrected plan 67,875 a partition at two lanes and 29,168 top (about
       300,000 in all)
     - partition 67,875 synthesized (80,273 routed), top 29,168 (45,926
       routed)
     - r036
   * - SRAMs as placed
     - 52
     - 52 (12 in each partition, 4 at the top)
     - r036
   * - power at TT, workload run
     - not set
     - partition 88.3 mW, top 386.5 mW
     - r036

Release 1.1
-----------

Release 1.1 adds an abort of a join that is still estimating (CONTROL[9],
STATUS[6] aborted and STATUS[7] abort refused, described in the interface's
section Join abort). It is a functional ECO on release 1.0's finished top. The
partition, the released RTL and the released scripts do not change, and at
0849caf ``make signoff`` rebuilds and signs off release 1.0 before it builds
release 1.1 from it. The ECO works as follows at that commit:

- ``make abort-source`` applies the patches ``eco/abort/rtl.patch`` and
  ``eco/abort/tb.patch`` to a copy under ``build/join_initializer_abort/src``,
  and ``make abort-synth`` synthesizes the patched top with the release's
  settings (15,506 registers, 8 more than release 1.0).
- ``make abort-eco`` compares the patched netlist with the released layout's
  netlist cone by cone, data and enable cones both, after a self-test in which
  the release's own synthesis must show no difference
  (``scripts/eco_cones.py``). ``flow/top/eco_abort.tcl`` then copies the
  changed cones into release 1.0's finished database, puts the changed enables
  onto the matching clock gates, stitches the 8 new scan flops into the chains
  of their clocks and removes the 59 cells that no longer drive anything. It
  keeps every start cell locked and unsized through placement and repair,
  routes only the changed nets, repairs on extracted wires and finishes to
  GDS.
- ``signoff/join_initializer_abort.toml`` (name ``join_initializer-abort``)
  includes the top's locked limits unchanged and adds a frozen table against
  release 1.0's layout with goals for the ECO. ``make abort-frozen`` generates
  both from the cone difference before the ECO runs.

Since release 1.2 the abort is part of ``rtl/`` and ``tb/``, and its patches,
ECO configuration and ECO stage are no longer on the main branch.

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from a clean checkout
of 0849caf, with ``build/`` linked to an empty folder and an empty HOME (run
r048, 03:50 to 06:50, record ``runs/20261225_abort_signoff.rst``), rebuilt
release 1.0 at both levels, ran the ECO on the finished top and gave::

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS join_initializer-abort: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every project script passed on both tops: the frozen table against the cone
difference, floorplan, routed results, scan shift through every chain with the
new chain lengths, the four-state reset checks, flat timing with the
partitions, and ``make targets``. The run's finished DEFs of all three
configurations are byte for byte those of the working build, and its GDS of
release 1.1 differs from that build's only in the dates of its records.

The earlier clean run r044 (commit cd7dbc5) had failed release 1.1 on
parasitics, power, IR and clock slew. Its causes and fixes are in
``runs/20261224_abort_eco.rst`` and ``runs/20261225_abort_signoff.rst``.
``make handoff`` builds release 1.1's views beside release 1.0's (42 files),
and ``make handoff-check`` passed 17 of 17 checks on the layouts of 0849caf.
The routed top of release 1.1 is pictured in
``runs/images/top_abort_routed.png``.

.. list-table:: Release 1.1 targets and results
   :header-rows: 1
   :widths: 20 28 40 12

   * - Target
     - Required
     - Measured
     - Run
   * - RTL change
     - abort accepted in ESTIMATE and SETTLE only, busy bounded
     - 12 bench runs pass under the sign-off command (132 s of runs),
       ``make abort-tests`` 13 runs with 0 failed (676 s), busy falls 2,053
       clk cycles after an abort in the decide cycle, the stated bound
     - r048, trial runs at cd7dbc5
   * - start cells moved or resized
     - none
     - 0 moved, 0 resized
     - r048
   * - cells added
     - at most 190 (the 95 that the patch copies, and as many for repair)
     - 139 (95 copied, 2 leaf buffers, 27 slew buffers, 15 hold buffers)
     - r048
   * - cells removed
     - at most 59 (the cells that the patch leaves without a load)
     - 59
     - r048
   * - nets rerouted
     - at most 1,520 (eight for each cell allowed)
     - 373 by the sign-off command's count, 0 router violations
     - r048
   * - core clock at SS, top
     - 909 ps
     - setup +53.2 ps, hold +7.4 ps at sign-off, both modes
     - r048
   * - core clock, flat over both levels
     - 909 ps
     - setup +41.9 ps at SS, hold +6.5 ps at FF, both modes, as in release
       1.0
     - r048
   * - clock slew
     - at most 60 ps at TT (sign-off command), no SDC bound
     - 45.6 ps at TT, and 75.5 ps at SS over every clock pin in flat timing,
       as in release 1.0
     - r048
   * - scan chains
     - every chain whole, on one clock
     - top flops 1920, 1919, 1919, 1921, 1918, 1919, 1918, 1919 and 153
       (chain 8), scan shift passes
     - r048
   * - static IR drop, top
     - 2.5%
     - 1.71% (VDD) and 1.31% (VSS)
     - r048
   * - power at TT, workload
     - not set
     - 386.5 mW
     - r048
   * - SLVT cells, top
     - at most 25%
     - 839 of 46,006 (1.8%)
     - r048
   * - mutants of the patched top
     - 26 of 30, 14 of 20 in control logic
     - 30 of 30, 17 of 20 (survivors ``skip_repeat[14]``,
       ``join_exp_write`` and ``s_valid``, see Mutant survivors)
     - r048

Release 1.1 left open the bench time (``bench_time``, twelve runs took 132 s
in r048 against the 40 s that the sign-off command advises) and the three
mutant survivors named above, which release 1.1's draw shares with release
1.0's. The abort sweeps cover each class with one to three seeds. No sweep
aborts with a skipped symbol in the decide pipeline, with ``sample_ready`` low
or with back-pressure on the store links (``runs/20261224_abort_tests.rst``).

Release 1.2
-----------

Release 1.2 gates the clock of every SRAM by its own accesses, a power respin
of both levels from the RTL. The function, ports, register map, outlines, pins
and floorplans are those of release 1.1.

- Each SRAM wrapper clocks its macro through the project's clock-gate wrapper,
  enabled by that macro's read or write in the cycle, with ``scan_en`` on the
  test enable and the domain's reset opening the gate. Read latencies, the
  estimate buffer's two-cycle read-modify-write and the inverse read's
  same-cycle path to the lane operand registers are unchanged (``make
  targets``, ``make rebank-paths``).
- Each gate drives a BUFx12f beside its macro's clock pin. The tree stage of
  both levels (``flow/sram_clocks.tcl``) takes the gates off the clock, builds
  the tree, hangs each gate a few levels above its macro's nearest registers
  and moves it until the macro leads the registers' mean by 20 to 45 ps at SS
  and by 8 ps or more at FF. It fails where a macro is not clocked through its
  own gate and buffer. The arrivals are tabled in the specification, section
  SRAM clocks.
- The power goals, at most 66 mW a partition and 290 mW at the top on the
  workload at TT, stand on ``power_mw`` in ``signoff/join_partition.toml`` and
  ``signoff/join_initializer.toml``. ``make power-classes`` ranks a sign-off
  run's power by class with the fixed macro power of the limits taken out.

Release 1.2 is commit 6346260. One ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` from a fresh clone of that commit, with ``build/`` linked to
an empty folder and an empty HOME (run r053, 10:30 to 12:44, record
``runs/20261225_macro_gating.rst``), gave::

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project script passed: floorplan and SLVT, routed results, scan shift
through every chain, four-state reset checks on netlists and RTL, rebanked
read paths, the partition's drop estimate, flat timing with the clock trees,
the SRAM clock gates with their self-test and enables, and ``make targets``.
``make handoff`` built the 28 files of both levels' views on r053's build, and
``make handoff-check`` passed 12 of 12 checks there. The manifest names
6346260-dirty, because the run's ``--record`` had renewed
``runs/signoff.csv`` in that clone.

.. list-table:: Release 1.2 targets and results
   :header-rows: 1
   :widths: 18 20 31 31

   * - Target
     - Required
     - Release 1.1 (r048)
     - Release 1.2 (r053)
   * - power at TT, workload, top
     - at most 290 mW
     - 386.5 mW
     - 247.0 mW
   * - power at TT, workload, partition
     - at most 66 mW
     - 88.3 mW
     - 56.2 mW
   * - core clock at SS, partition
     - 909 ps, both modes, SS and FF
     - setup +51.8 ps, hold +11.2 ps
     - setup +31.1 ps, hold +11.3 ps
   * - core clock at SS, top
     - 909 ps, both modes, SS and FF
     - setup +55.8 ps, hold +7.4 ps
     - setup +93.5 ps, hold +3.9 ps
   * - core clock, flat over both levels
     - 909 ps
     - setup +41.9 ps at SS, hold +6.5 ps at FF
     - setup +36.5 ps at SS, hold +3.2 ps at FF (``make flat-timing``)
   * - clock slew
     - at most 60 ps at TT (sign-off), no SDC bound
     - partition 26.5 ps, top 28.2 ps at TT
     - partition 33.9 ps, top 34.0 ps at TT, and 138.9 ps at SS at a staging
       gate's clock pin (``make flat-timing``)
   * - SRAM clock pins
     - ahead of the registers, within the clock slew
     - 21 to 38 ps ahead at SS (partition)
     - 17.0 to 56.2 ps ahead at SS and 12.4 to 34.2 ps at FF (partition),
       42.6 to 64.2 ps and 24.4 to 28.8 ps (top), slew 25.9 ps at most
   * - SRAM gate enables
     - setup met at SS
     - no gates
     - worst +154.7 ps placed, +154.4 ps routed (``make sram-enables``)
   * - static IR drop
     - 0.5% partition, 2.5% top
     - 0.37%, 1.71%
     - 0.30%, 1.09%
   * - SLVT cells
     - at most 25%
     - 22.5%, 1.8%
     - 18.4%, 1.9%
   * - partition utilization
     - 63%
     - 63.1%
     - 63.0%
   * - cells, synthesized and routed
     - about 68,000 and 29,000 planned
     - partition 67,875 and 80,273, top 29,168 and 45,926
     - partition 68,343 and 80,321, top 29,202 and 44,727
   * - wire length
     - not set
     - partition 580,256 um, top 602,003 um
     - partition 581,542 um, top 606,194 um
   * - Schur chain, tone period, per-tone counts
     - at most 28 cycles, 775 lane cycles, equal to the model
     - 23, 768, equal
     - 23, 768, equal (``make targets``)
   * - macros as placed
     - 52
     - 52
     - 52
   * - scan chains
     - every chain whole, on one clock
     - 9 chains
     - 9 chains, partition chains of 1,989 and 1,990 flops, scan shift passes
   * - mutants
     - 85% and 70% (sign-off bars)
     - partition 27 of 30 and 19 of 20, top 30 of 30 and 17 of 20
     - partition 26 of 30 and 19 of 20, top 30 of 30 and 17 of 20

No release up to 1.2 bounded clock-path slew in its SDCs. The flat timing
script judged clock slew against its own default limit of 320 ps, which is not
a limit of the specification, so the 138.9 ps at SS in r053 and the 75.5 ps of
releases 1.0 and 1.1 were judged at SS against that default alone.

Release 1.2 left open:

- ``bench_time``: the twelve bench runs took 136 s under the partition's
  sign-off command and 154 s under the top's in r053, against the 40 s that
  the command advises.
- A gate on the extension core's datapath clock saved a further 10.8 mW a
  partition (45.4 mW, run r051). The partition's clock tree behind it made
  the top's tree builder put the partitions' registers up to 38.6 ps off the
  top's mean, over the 30 ps that the port budgets allow, so it is not in
  this release (``runs/20261225_macro_gating.rst``).
- The mutant survivors of release 1.1 and a new one in the partition's draw
  (see Mutant survivors).
- The enables of the output and estimate banks' gates are not registered
  (about nine and seven levels of logic). They meet setup with at least 154 ps
  at SS.

Rehearsals of ``.ci/run`` on clean clones with an empty HOME passed all 20
steps of that time's CI at commit 9e90945 in 28 minutes (07:01 to 07:29 on
2026-12-25), and all 15 present steps at commit ae578fa in 33 minutes (beside
other runs) and at commit dd5a2eb, which declares release 1.2, in 22 minutes
(12:45 to 13:07). The longest steps were the abort sweeps (1,313 s) and the
top's testbench with coverage and mutants (1,181 s).

Release 1.3
-----------

Release 1.3 moves both levels from 909 ps to 833 ps (1.2 GHz) and keeps the
function, cycle counts, ports, outlines, pins and floorplans of release 1.2.
Both levels are rebuilt from the RTL, and each level's own sign-off
configuration holds ``period_ns`` to at most 0.833 as a goal, while the locked
limits keep 909 ps as the ceiling. Release 1.3 is commit c6f6151. One ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from a clean checkout of that
commit (run r062, record ``runs/20261225_speed_grade.rst``) gave::

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and every project script passed. The top's post-route ECO stage buffered the
ring_clk wire that run r060 had read at 135.8 ps of slew at SS.

.. list-table:: Release 1.3 targets and results
   :header-rows: 1
   :widths: 20 36 32 12

   * - target
     - required
     - measured
     - run
   * - core clock at SS (0.63 V, 100 C), partition
     - 833 ps, setup and hold in both modes at SS and FF, 25 ps setup and 10 ps hold uncertainty, 5% OCV
     - setup +32.0 ps, hold +11.5 ps, SIGNOFF PASS
     - r062
   * - core clock, top
     - 833 ps, as for the partition
     - setup +21.8 ps, hold +12.6 ps, SIGNOFF PASS
     - r062
   * - core clock, flat over both levels
     - 833 ps, setup at SS and hold at FF in both modes (``make flat-timing``)
     - setup +14.6 ps, hold +15.4 ps (func) and +11.8 ps (shift)
     - r062
   * - power at TT on the workload, partition
     - at most 66 mW
     - 60.1 mW (estimate)
     - r062
   * - power at TT on the workload, top
     - at most 290 mW
     - 262.9 mW (estimate)
     - r062
   * - clock-tree pin slew at SS
     - at most 90 ps at every pin, both levels and flat
     - 72.0 ps at worst (flat, in both modes)
     - r062
   * - clock slew at TT
     - at most 60 ps (sign-off)
     - partition 46.5 ps, top 43.5 ps
     - r062
   * - SRAM clock pins
     - lead the registers' mean by 5 ps or more at FF and 125 ps or less at SS
     - partition 14.3 to 41.8 ps at FF, 19.0 to 63.0 ps at SS; top 7.4 to 23.2 ps at FF, 1.4 to 26.8 ps at SS
     - r062
   * - SLVT cells
     - at most 25% at each level
     - partition 18.9%, top 1.7%
     - r062
   * - port budgets
     - ``ef_`` 360 ps, ``cs_`` 450 ps, ``ring_`` 3.2 ns
     - met in the top's sign-off
     - r062
   * - scan shift and ring clocks
     - 100 MHz in shift mode, ring 125 MHz
     - met; scan shift simulated through all chains
     - r062
   * - partition outline and utilization
     - at most 31,240 um2, 63%
     - 31,236 um2, 62.6%
     - r062
   * - top outline
     - at most 175,820 um2, 3:2
     - 175,816 um2, 513.54 x 342.36 um
     - r062
   * - top channels between partitions
     - at most 12 um
     - 11.97 and 11.98 um
     - r062
   * - routing layers
     - partition M1-M6, top M1-M7, supply M8-M9
     - as required
     - r062
   * - static IR drop
     - 0.5% in a partition, 2.5% at the top, 3% in all
     - 0.28% and 1.16%
     - r062
   * - Schur chain
     - at most 28 cycles
     - 23
     - r062
   * - tone period and per-tone counts
     - 768 lane cycles a tone (at most 775), per-tone counts equal to the model's
     - 768, 252 intervals equal
     - r062
   * - buffer latencies
     - inverse read to the lane operand registers in the macro's read cycle, estimate read-modify-write in two cycles
     - +200.4 ps and +145.0 ps at SS (``make rebank-paths``)
     - r062
   * - macros as placed
     - 52
     - 52
     - r062
   * - scan chains
     - every chain whole, on one clock
     - 9 of 9 at the top, 8 of 8 in the partition
     - r062
   * - mutants
     - 85% and 70% (sign-off bars)
     - passed at both levels
     - r062

Release 1.3 left open ``bench_time``: the twelve testbench runs took 104 s
under each level's sign-off command, against the advised 40 s.

Release 1.4 and 1.4.1
---------------------

Release 1.4 places clusters of spare cells at both levels and keeps the RTL,
function, cycle counts, ports, outlines, pins, floorplans and targets of
release 1.3. In release 1.3 the top's staging bank 0 led its registers by 1.4
ps at SS in r062, under the tree stage's own aim of 15 ps. In release 1.4 the
four staging banks lead by 68.5 to 86.0 ps at SS and 44.3 to 59.3 ps at FF in
run r070, so the aim of 15 ps is met and kept. They are over the stage's upper
aim of 60 ps at SS, which the tree stage read on its placement estimate, but
inside the window of 125 ps that the staging banks' write data allow
(specification, section SRAM clocks), and the top's setup at SS kept +30.2 ps.
On the working layout r069 the same banks led by 24.6 to 35.9 ps, so the
routed lead moves by tens of ps with the tree, and the window, not the stage's
aim, is what the release holds.

Release 1.4 is commit b2a7e66. One ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` from a clean checkout of that commit, with ``build/`` linked
to an empty folder and an empty HOME (run r070, record
``runs/20261226_spare_cells.rst``), gave::

   SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and every project script passed, the spare checks and their self-test among
them. Power rests on the SRAMs' typical-only views and is an estimate.

=======================================  ============  ===============  =========
figure                                   target        measured         run
=======================================  ============  ===============  =========
partition WNS at SS, func                >= 0 ps       +37.5 ps         r070
top WNS at SS, func                      >= 0 ps       +30.2 ps         r070
hold at FF, partition and top            >= 0 ps       +11.3, +7.4 ps   r070
flat setup at SS, func                   >= 0 ps       +24.1 ps         r070
flat hold at FF, func and shift          >= 0 ps       +11.4, +6.6 ps   r070
clock-tree pin slew at SS, flat          <= 90 ps      85.7 ps          r070
clock slew at TT, partition and top      <= 60 ps      33.6, 56.2 ps    r070
partition power at TT, workload          <= 66 mW      60.4 mW          r070
top power at TT, workload                <= 290 mW     265.6 mW         r070
partition SRAM leads at FF, SS           >= 5, <= 125  13.2, 64.1 ps    r070
top SRAM leads at FF, SS                 >= 5, <= 125  44.3, 86.0 ps    r070
estimate read-modify-write at SS         >= 0 ps       +170.2 ps        r070
partition static IR drop                 <= 0.5%       0.31%            r070
top static IR drop                       <= 2.5%       1.17%            r070
partition utilization                    63% +-3       62.9%            r070
SLVT share, partition and top            <= 25%        19.2%, 2.3%      r070
spare clusters, partition and top        30 um reach   40, 72           r070
Schur chain, longest in any run          <= 28         23               r070
macros as placed                         52            52               r070
=======================================  ============  ===============  =========

Release 1.4.1 makes FLAG_TONE[15] read the flagged bit by a metal-only ECO of
release 1.4's finished top. It was built and tested on working layouts and
never had a clean ``make signoff`` of its own. Release 1.5 makes the same ECO
on its own top and signs it off. On the working layout r069 the stage (run
r071) took ``spare_01_inv_0``, ``spare_01_or`` and ``spare_01_oai`` at about
(53 to 56, 10) um in the south margin, rerouted 8 nets and changed no cell. On
release 1.4's own top from r070 (run r072, by hand in a scratch folder) it
took ``spare_29_inv_0``, ``spare_29_or`` and ``spare_29_oai`` at about (15 to
19, 55) um, rerouted 8 nets, changed no cell, and left the changed path at
+7279.7 ps of setup and +128.5 ps of hold at SS and +54.8 ps of hold at FF,
with the whole top unchanged at +31.0 ps and +6.6 ps. On r071 the frozen check
of the ECO's configuration passed 6 of 6 items and ``make
flag-tone-own-checks`` passed. Release 1.4.1 is commit 5b68b6a.

Release 1.4 left open ``bench_time``: the twelve testbench runs took 100 s
under the partition's sign-off command and 101 s under the top's, against the
advised 40 s.

Mutant survivors
----------------

The survivors below stay within the mutation bars. Each is argued or proved
in ``runs/20261224_survivor_proofs.rst``, section Later tests, unless another
record is named.

- The drain engine's buffer-free bypass is not caught, since it changes only
  the partition's drain pauses, which the top absorbs
  (``runs/20261224_drain_timing.rst``).
- Of the six survivors of the Schur unit, the load engine, the load queue and
  the normalizer, the load engine's word count is proved equivalent. The Schur
  unit's ``x_order`` mutant is now caught by the bench run ``walk`` (case
  ``scale_walk``, ``runs/20261224_schur_order_case.rst``), and the partition's
  mutation check catches 27 of 30. Its path was a real difference at the
  ports, and the RTL has no fault on that case.
- ``g_lead[5]`` got no answer from the equivalence checker (1,286 s of an
  1,800 s budget in the latest run). The range that its argument needs, the
  reciprocal's step 7 product with its leading one at bit 32 or above, is
  proved by the unit bench ``make unit-schur_g_lead`` over every ``qn`` at the
  normalization bound (lowest bit 33). The reduction to those cases and the
  control steps are read from the RTL, so the mutant stays argued
  (``runs/20261224_g_lead_enumeration.rst``).
- The occupancy reset, ``join_exp_write`` and ``s_valid`` mutants differ at
  their unit's ports and stay argued at the partition's ports.
- The ingest's ``skip_repeat[14]`` needs 16,384 repeated symbols. No run of
  the sign-off command's bench reaches it, so that command's mutation check
  can still report it. ``make long-tests`` covers it outside CI and outside
  that bench. It drives 65,540 repeated symbols and reads SKIP_REPEAT at 22
  checkpoints up to saturation and after it. It passed in 592 s, and failed on
  copies with bit 14 cleared and with the saturation removed
  (``runs/20261224_repeat_counter.rst``).
- Release 1.2's partition draw adds ``next_tone == 64`` stuck at 0 in the
  extension sequencer, which leaves ``running`` set after the last tone.
  ``running`` is read only where a tone starts, which also requires
  ``next_tone`` below 64, and only a start clears ``next_tone`` and sets
  ``running`` again, so the mutant is equivalent. This is argued from the
  RTL, not proved.
