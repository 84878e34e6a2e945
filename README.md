# Joining initializer

The joining initializer estimates the crosstalk of a line that joins a 16-line G.fast vectoring group and extends each of 256 tones' precoder inverses from 15x15 to 16x16 by bordered inversion. It is built in ASAP7 at 1.1 GHz as four copies of one hardened partition, `join_partition`, under the top level `join_initializer`, with 52 SRAMs of the current release.

![Routed top level](runs/images/top_routed.png)

| release | commit | sign-off run | rebuild |
|---|---|---|---|
| 1.0 | 6023501 | r036, `runs/20261224_release.rst` | `git checkout 6023501`, then `make signoff` with `build/` linked to an empty folder |
| 1.1, join abort | 0849caf | r048, `runs/20261225_abort_signoff.rst` | `git checkout 0849caf`, then `make signoff` with `build/` linked to an empty folder |
| 1.2, SRAM clock gating | 6346260 | r053, `runs/20261225_macro_gating.rst` | `git checkout 6346260`, then `make signoff` with `build/` linked to an empty folder |

The abort of release 1.1 is now part of `rtl/` and `tb/`, and both levels' benches run its two short runs. Its patches, its ECO configuration and its ECO stage left the main branch, so release 1.1 is rebuilt from 0849caf, where `make signoff` rebuilds release 1.0 and runs the ECO on its finished top. The sections below record each release as it was signed off.

## Release 1.2

Release 1.2 gates the clock of every SRAM by its own accesses, a power respin of both levels from the RTL. The function, ports, register map, outlines, pins and floorplans are those of release 1.1.

- Each SRAM wrapper clocks its macro through the project's clock-gate wrapper, enabled by that macro's read or write in the cycle, with `scan_en` on the test enable and the domain's reset opening the gate. Read latencies, the estimate buffer's two-cycle read-modify-write and the inverse read's same-cycle path to the lane operand registers are unchanged (`make targets`, `make rebank-paths`).
- Each gate drives a BUFx12f beside its macro's clock pin. The tree stage of both levels (`flow/sram_clocks.tcl`) takes the gates off the clock, builds the tree, hangs each gate a few levels above its macro's nearest registers and moves it until the macro leads the registers' mean by 20 to 45 ps at SS and by 8 ps or more at FF, and fails where a macro is not clocked through its own gate and buffer. The arrivals are tabled in `doc/specification.rst`, section SRAM clocks.
- The power goals, at most 66 mW a partition and 290 mW at the top on the workload at TT, stand on `power_mw` in `signoff/join_partition.toml` and `signoff/join_initializer.toml`. `make power-classes` ranks a sign-off run's power by class with the fixed macro power of the limits taken out.
- The abort of release 1.1 is part of `rtl/` and `tb/`. Its patches, ECO configuration and ECO stage left the main branch.

Release 1.2 is commit 6346260. One `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8` from a fresh clone of that commit, with `build/` linked to an empty folder and an empty HOME (run r053, 10:30 to 12:44, record `runs/20261225_macro_gating.rst`), gave

```
SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
```

and every project script passed: floorplan and SLVT, routed results, scan shift through every chain, four-state reset checks on netlists and RTL, rebanked read paths, the partition's drop estimate, flat timing with the clock trees, the SRAM clock gates with their self-test and enables, and `make targets`. `make handoff` built the 28 files of both levels' views on r053's build, and `make handoff-check` passed 12 of 12 checks there (the manifest names 6346260-dirty, since the run's `--record` had renewed `runs/signoff.csv` in that clone).

| target | required | release 1.1 (r048) | release 1.2 (r053) |
|---|---|---|---|
| power at TT, workload, top | at most 290 mW | 386.5 mW | 247.0 mW |
| power at TT, workload, partition | at most 66 mW | 88.3 mW | 56.2 mW |
| core clock at SS, partition | 909 ps, both modes, SS and FF | setup +51.8 ps, hold +11.2 ps | setup +31.1 ps, hold +11.3 ps |
| core clock at SS, top | 909 ps, both modes, SS and FF | setup +55.8 ps, hold +7.4 ps | setup +93.5 ps, hold +3.9 ps |
| core clock, flat over both levels | 909 ps | setup +41.9 ps at SS, hold +6.5 ps at FF | setup +36.5 ps at SS, hold +3.2 ps at FF (`make flat-timing`) |
| clock slew | at most 60 ps at TT (sign-off), 320 ps at SS (SDC) | partition 26.5 ps, top 28.2 ps at TT | partition 33.9 ps, top 34.0 ps at TT; 138.9 ps at SS at a staging gate's clock pin (`make flat-timing`) |
| SRAM clock pins | ahead of the registers, within the clock slew | 21 to 38 ps ahead at SS (partition) | 17.0 to 56.2 ps ahead at SS and 12.4 to 34.2 ps at FF (partition), 42.6 to 64.2 ps and 24.4 to 28.8 ps (top), slew 25.9 ps at most |
| SRAM gate enables | setup met at SS | no gates | worst +154.7 ps placed, +154.4 ps routed (`make sram-enables`) |
| static IR drop | 0.5% partition, 2.5% top | 0.37%, 1.71% | 0.30%, 1.09% |
| SLVT cells | at most 25% | 22.5%, 1.8% | 18.4%, 1.9% |
| partition utilization | 63% | 63.1% | 63.0% |
| cells, synthesized and routed | about 68,000 and 29,000 planned | partition 67,875 and 80,273, top 29,168 and 45,926 | partition 68,343 and 80,321, top 29,202 and 44,727 |
| wire length | not set | partition 580,256 um, top 602,003 um | partition 581,542 um, top 606,194 um |
| Schur chain, tone period, per-tone counts | at most 28 cycles, 775 lane cycles, equal to the model | 23, 768, equal | 23, 768, equal (`make targets`) |
| macros as placed | 52 | 52 | 52 |
| scan chains | every chain whole, on one clock | 9 chains | 9 chains, partition chains of 1,989 and 1,990 flops, scan shift passes |
| mutants | 85% and 70% (sign-off bars) | partition 27 of 30 and 19 of 20, top 30 of 30 and 17 of 20 | partition 26 of 30 and 19 of 20, top 30 of 30 and 17 of 20 |

The power figures rest on the SRAMs' typical-only views and the fixed per-macro power of the limits, so they are estimates. Still open in release 1.2, each in `tb/pending` or in the record:

- `bench_time`: the twelve bench runs took 136 s under the partition's sign-off command and 154 s under the top's in r053, against the 40 s that the command advises.
- A gate on the extension core's datapath clock saved a further 10.8 mW a partition (45.4 mW, run r051), but the partition's clock tree behind it made the top's tree builder put the partitions' registers up to 38.6 ps off the top's mean, over the 30 ps that the port budgets allow, so it is not in this release (`runs/20261225_macro_gating.rst`).
- Mutant survivors: those of release 1.1, listed under Status, and a new one in the partition's draw, `next_tone == 64` stuck at 0 in the extension sequencer, which leaves `running` set after the last tone. `running` is read only where a tone starts, which also requires `next_tone` below 64, and only a start clears `next_tone` and sets `running` again, so the mutant is equivalent. This is argued from the RTL, not proved.
- The enables of the output and estimate banks' gates are not registered (about nine and seven levels of logic). They meet setup with at least 154 ps at SS.

## Release 1.0

Release 1.0 is commit 6023501. One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of that commit (run r036, record `runs/20261224_release.rst`) gave

```
SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
```

and every project script passed on those layouts: floorplan and SLVT, routed results, scan shift at both levels, four-state reset checks, flat timing with the clock trees, rebanked read paths and `make targets`. The partition's drop estimate, which that run's script list did not yet hold, was run by hand on the same layout and read 0.33% (VDD) and 0.34% (VSS). Both levels are signed off at that commit. The later commits on this branch add documents, run records, CI grouping, the hand-off target, the survivor proofs and one testbench check, and move no layout: `make layout` at the later commit, on the release build, reruns only the ECO stages, which pass the routed databases through again, and the finished databases and the top's GDS keep their checksums.

The hand-off is built by `make handoff` into `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, databases and the release's macro list, with a checksum manifest) and read back by `make handoff-check`; see `doc/integration.rst`.

## Release 1.1

Release 1.1 adds an abort of a join that is still estimating (CONTROL[9], STATUS[6] aborted and STATUS[7] abort refused; `doc/interface.rst`, section Join abort). It is a functional ECO on release 1.0's finished top. The partition, the released RTL and the released scripts do not change, and `make signoff` still rebuilds and signs off release 1.0 before it builds release 1.1 from it.

- The RTL and testbench changes are patches, `eco/abort/rtl.patch` and `eco/abort/tb.patch`, which `make abort-source` applies to a copy under `build/join_initializer_abort/src`. `make abort-synth` synthesizes the patched top with the release's settings (15,506 registers, 8 more than release 1.0).
- `make abort-eco` compares the patched netlist with the released layout's netlist cone by cone, data and enable cones both, after a self-test in which the release's own synthesis must show no difference (`scripts/eco_cones.py`). `flow/top/eco_abort.tcl` then copies the changed cones into release 1.0's finished database, puts the changed enables onto the matching clock gates, stitches the 8 new scan flops into the chains of their clocks, removes the 59 cells that no longer drive anything, keeps every start cell locked and unsized through placement and repair, routes only the changed nets, repairs on extracted wires and finishes to GDS.
- `signoff/join_initializer_abort.toml` (name `join_initializer-abort`) includes the top's locked limits unchanged and adds a frozen table against release 1.0's layout with goals for the ECO, both generated from the cone difference by `make abort-frozen` before the ECO runs.

Release 1.1 is commit 0849caf. One `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8` from a clean checkout of that commit, with `build/` linked to an empty folder and an empty HOME (run r048, 03:50 to 06:50, record `runs/20261225_abort_signoff.rst`), rebuilt release 1.0 at both levels, ran the ECO on the finished top and gave

```
SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
SIGNOFF PASS join_initializer-abort: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
```

Every project script passed on both tops: the frozen table against the cone difference, floorplan, routed results, scan shift through every chain with the new chain lengths, the four-state reset checks, flat timing with the partitions, and `make targets`. Release 1.1 is signed off at that commit, and release 1.0 was signed off again in the same run. The run's finished DEFs of all three configurations are byte for byte those of the working build, and its GDS of release 1.1 differs from that build's only in the dates of its records. The earlier clean run r044 (commit cd7dbc5) had failed release 1.1 on parasitics, power, IR and clock slew; the causes and fixes are in `runs/20261224_abort_eco.rst` and `runs/20261225_abort_signoff.rst`. `make handoff` builds release 1.1's views beside release 1.0's (42 files), and `make handoff-check` passed 17 of 17 checks on the layouts of 0849caf. The routed top of release 1.1 is pictured in `runs/images/top_abort_routed.png`.

| target | required | measured | run |
|---|---|---|---|
| RTL change | abort accepted in ESTIMATE and SETTLE only, busy bounded | 12 bench runs pass under the sign-off command (132 s of runs); `make abort-tests` 13 runs, 0 failed (676 s); busy falls 2,053 clk cycles after an abort in the decide cycle, the stated bound | r048, trial runs at cd7dbc5 |
| start cells moved or resized | none | 0 moved, 0 resized | r048 |
| cells added | at most 190 (the 95 that the patch copies, and as many for repair) | 139 (95 copied, 2 leaf buffers, 27 slew buffers, 15 hold buffers) | r048 |
| cells removed | at most 59 (the cells that the patch leaves without a load) | 59 | r048 |
| nets rerouted | at most 1,520 (eight for each cell allowed) | 373 by the sign-off command's count, 0 router violations | r048 |
| core clock at SS, top | 909 ps | setup +53.2 ps, hold +7.4 ps at sign-off, both modes | r048 |
| core clock, flat over both levels | 909 ps | setup +41.9 ps at SS, hold +6.5 ps at FF, both modes, as in release 1.0 | r048 |
| clock slew | at most 60 ps at TT (sign-off command), 320 ps (SDC) | 45.6 ps at TT; 75.5 ps at SS over every clock pin in flat timing, as in release 1.0 | r048 |
| scan chains | every chain whole, on one clock | top flops 1920, 1919, 1919, 1921, 1918, 1919, 1918, 1919 and 153 (chain 8), scan shift passes | r048 |
| static IR drop, top | 2.5% | 1.71% (VDD) and 1.31% (VSS) | r048 |
| power at TT, workload | not set | 386.5 mW | r048 |
| SLVT cells, top | at most 25% | 839 of 46,006 (1.8%) | r048 |
| mutants of the patched top | 26 of 30, 14 of 20 in control logic | 30 of 30, 17 of 20 (survivors `skip_repeat[14]`, `join_exp_write`, `s_valid`, all listed above) | r048 |

Still open in release 1.1: the bench time (`bench_time`, twelve runs took 132 s in r048 against the 40 s that the sign-off command advises), and the three mutant survivors named above, which release 1.1's draw shares with release 1.0's. The abort sweeps cover each class with one to three seeds, and no sweep aborts with a skipped symbol in the decide pipeline, with `sample_ready` low or with back-pressure on the store links (`runs/20261224_abort_tests.rst`).

## Release 1.0 targets and results

Every figure is from the release run r036 at commit 6023501 unless its row names another run. Timing and power figures that touch the SRAMs rest on their typical-only views and are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), partition | 909 ps, setup and hold in both modes | setup +51.8 ps, hold +11.2 ps at sign-off | r036 |
| core clock, top | 909 ps | setup +55.8 ps, hold +7.4 ps at sign-off, both modes, slow and fast corners | r036 |
| core clock, flat over both levels | 909 ps | setup +41.9 ps at SS, hold +6.5 ps at FF, both modes (`make flat-timing`) | r036 |
| ring clock | 125 MHz (8 ns) | met at sign-off in both modes | r036 |
| port budgets (`ef_` 360 ps, `cs_` 450 ps, `ring_` 3.2 ns) | as written in the SDC | met at the top's sign-off, ports clocked within the command's bar | r036 |
| clock trees, flat | not set | clk 489.9 to 655.7 ps insertion at SS (296.2 to 405.3 ps at FF), ring_clk 102.1 to 128.7 ps; largest clock slew 75.5 ps (`make flat-timing`) | r036 |
| SLVT cells | at most 25% | partition 22.5%, top 1.8% | r036 |
| partition outline and utilization | at most 31,240 um2, 63% | 215.838 x 144.72 um (31,236 um2, frozen), 63.1% | r036 |
| top outline | at most 175,820 um2, 3:2 | 513.54 x 342.36 um (175,816 um2) | r036 |
| top channels between partitions | at most 12 um | 11.970 um and 11.976 um | r036 |
| routing layers | partition M1-M6, top M1-M7, supply M8-M9 | held by the floorplan check and the routing check | r036 |
| static IR drop | 0.5% in a partition, 2.5% at the top, 3% in all | partition 0.37% (VDD) and 0.36% (VSS); top 1.70% (VDD) and 1.31% (VSS) | r036 |
| Schur chain | at most 28 cycles | 23 cycles at two lanes (24 at five) | r036, `make targets` |
| tone period | 768/lanes rounded up, at most 775 lane cycles a tone | 384 cycles at two lanes, 768 lane cycles | r036 |
| per-tone cycle counts | equal to the reference model's | 252 intervals equal in the workload run | r036, `make targets` |
| buffer latencies after the rebank | unchanged | inverse read reaches the lane operand registers in the macro's read cycle (+242.3 ps); estimate read-modify-write in two cycles (+51.5 ps); memory bench passes | r036, `make rebank-paths` |
| cells | estimate about 60,000 a partition and 30,000 top (270,000 in all); corrected plan 67,875 a partition at two lanes and 29,168 top (about 300,000 in all) | partition 67,875 synthesized (80,273 routed), top 29,168 (45,926 routed) | r036 |
| SRAMs as placed | 52 | 52 (12 in each partition, 4 at the top) | r036 |
| power at TT, workload run | not set | partition 88.3 mW, top 386.5 mW | r036 |

## Status

Closed: release 1.2 signed off at both levels in r053 at commit 6346260 with its power goals met, both levels signed off at one commit (r036) and again in r044 and r048, release 1.1 signed off in r048 at commit 0849caf, the frozen outline, the ECO stage at both levels (exercised on real hold misses in r035, -8.7 ps to +11.2 ps), the hand-off views with their read-back, the withdrawn-macro check in CI (seen to fail on `tests/cases/withdrawn/`), and a note per rebanked buffer in `doc/integration.rst`.

Open, each listed in `tb/pending` or in its run record:

- `bench_time`: the twelve testbench runs took 136 s under the sign-off command of the partition and 154 s under the top's in r053, against the 40 s it advises.
- Mutant survivors within the mutation bars (`runs/20261224_survivor_proofs.rst`, section Later tests):
  - The drain engine's buffer-free bypass is not caught, since it changes only the partition's drain pauses, which the top absorbs (`runs/20261224_drain_timing.rst`).
  - Of the six survivors of the Schur unit, the load engine, the load queue and the normalizer, the load engine's word count is proved equivalent. The Schur unit's `x_order` mutant is now caught by the bench run `walk` (case `scale_walk`, `runs/20261224_schur_order_case.rst`), and the partition's mutation check catches 27 of 30. Its path was a real difference at the ports, and the RTL has no fault on that case.
  - `g_lead[5]` got no answer from the equivalence checker (1,286 s of an 1,800 s budget in the latest run). The range that its argument needs, the reciprocal's step 7 product with its leading one at bit 32 or above, is proved by the unit bench `make unit-schur_g_lead` over every `qn` at the normalization bound (lowest bit 33). The reduction to those cases and the control steps are read from the RTL, so the mutant stays argued (`runs/20261224_g_lead_enumeration.rst`).
  - The occupancy reset, `join_exp_write` and `s_valid` mutants differ at their unit's ports and stay argued at the partition's ports.
  - The ingest's `skip_repeat[14]` needs 16,384 repeated symbols. No run of the sign-off command's bench reaches it, so that command's mutation check can still report it. `make long-tests` covers it outside CI and outside that bench: it drives 65,540 repeated symbols and reads SKIP_REPEAT at 22 checkpoints up to saturation and after it, passed in 592 s, and failed on copies with bit 14 cleared and with the saturation removed (`runs/20261224_repeat_counter.rst`).

The RTL is frozen at commit 7b39011. From then on an RTL change names, in its commit message, the report, review finding or failing test that calls for it.

Every miss stands in `tb/pending` with its figure. Rows keyed `LEVEL:CHECK` are misses of the sign-off command, and rows without a colon are misses of the project's own scripts or targets.

The lane count is 2 (`LANES` in `rtl/common/join_pkg.sv`), the least that the specification accepts. At five lanes the partition synthesized to about 95,000 cells.

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, by default `/opt/orfs/flow`), the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for their versions and the step that each runs), KLayout, Python 3 with numpy, and the installed sign-off command `signoff`.

| command | what it does |
|---|---|
| `make layout` | both levels from synthesis through routing, the post-route ECO stage and finish to GDS, and the partition's LEF and per-corner Liberty views |
| `make handoff`, `make handoff-check` | every hand-off view of both levels in `build/handoff/` with a checksum manifest, and each view read back in the tool that consumes it (see `doc/integration.rst`) |
| `make signoff` | `make layout`, a whole sign-off run of the partition and then of the top, and then the project's own scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make ci` | the checks of a landing (see below) |
| `make targets` | tone period, per-tone counts, Schur chain and memory bench on the RTL |
| `make checks-partition`, `make checks-top` | scan shift through every chain, four-state reset check on netlists and RTL, rebanked read paths, flat timing with clock trees, drop estimate, SRAM clock gates and their arrivals at SS and FF with the gate check's self-test, and the SRAM gate enables' slack at placement and routed |
| `make power-classes` | the instance power of the last sign-off run of each level by class, with the fixed macro power of the limits taken out |
| `make part-picture-gates` | a picture of the SRAM gates beside a column of inverse banks |
| `make check-floorplan`, `make check-routed` | floorplan, scan and layer targets, and routed slack and router violations against `tb/pending` |
| `make equiv-partition`, `make equiv-top` | the last netlist of the flow proved equal to the RTL |
| `make prove-survivors` | the surviving mutants' units against the original RTL in the equivalence checker; fails while any is not proved (1 of 6 proved, see `runs/20261224_survivor_proofs.rst`) |
| `make unit` | the project's unit benches: memory models, partition memories, ring, and the reciprocal's range over every `qn` (`unit-schur_g_lead`) |
| `make long-tests` | the repeat counter up to its saturation, about 10 minutes, outside CI |
| `make abort-tests`, `make abort-model-check` | the abort sweeps outside the sign-off command's bench (about 12 minutes), and the model's abort self-test |
| `make cones-check` | the cone difference of a functional ECO (`scripts/eco_cones.py`) on the top's own synthesis against its finished layout, which must show none, outside CI |

Each layout stage saves its database, and a stage runs again only when the content of its inputs or settings changes. `build/` may be a link to a cache folder.

## Sign-off

`signoff` is an installed tool that the project needs. It is configured in `signoff/` for the partition and for the top, and only SIGNOFF PASS at every level, with the project's own scripts passing, signs the design off. The project's own scripts cover what the command does not measure: scan shift, the four-state reset check, flat timing across the hierarchy with the clock trees, the rebanked read paths, utilization, channels, SLVT share, the Schur chain, tone period and per-tone counts.

## Documents

- `doc/specification.rst`, the function, schedule, memories, clocks, resets, floorplan and verification plan
- `doc/interface.rst`, every port and register
- `doc/quantization.rst`, the word lengths
- `doc/integration.rst`, notes for chip integration, with the rebanked buffers' shapes and latencies
- `doc/design_review.rst`, the design review
- `runs/`, the table of runs and a record of each run that decided something

## Tests

Run the checks of a landing with

```
make ci
```

It runs four groups side by side: the top's testbench with coverage and mutants under the sign-off command, on four jobs; the model's case check, the partition's mutants and `make targets`; the model's abort self-test and the abort sweeps; and both levels at full size through detailed routing and the ECO stage, the withdrawn-macro check on every netlist and DEF, the early sign-off of each placed level, the floorplan checks, the routed-results check and both equivalence proofs. It ends with a line that counts the steps passed and failed, and fails unless all 15 report.

Rehearsals of `.ci/run` on clean clones with an empty HOME passed all 20 steps of that time's CI at commit 9e90945 in 28 minutes (07:01 to 07:29 on 2026-12-25), and all 15 present steps at commit ae578fa in 33 minutes (beside other runs) and at commit dd5a2eb, which declares release 1.2, in 22 minutes (12:45 to 13:07). The longest steps were the abort sweeps (1,313 s) and the top's testbench with coverage and mutants (1,181 s).
