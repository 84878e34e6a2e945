# Joining initializer

The joining initializer estimates the crosstalk of a line that joins a 16-line G.fast vectoring group and extends each of 256 tones' precoder inverses from 15x15 to 16x16 by bordered inversion. It is built in ASAP7 as four copies of one hardened partition, `join_partition`, under the top level `join_initializer`, with 52 SRAMs of the current macro release. Each partition has two lanes (`LANES` in `rtl/common/join_pkg.sv`), the least that the specification accepts. At five lanes the partition synthesized to about 95,000 cells. The main branch carries release 1.3, which runs the core clock at 1.2 GHz (833 ps).

<img src="runs/images/top_routed.png" alt="Routed top level of release 1.3" width="360">

## Releases

| release | commit | sign-off run | what changed | rebuild |
|---|---|---|---|---|
| 1.0 | 6023501 | r036 | first release, both levels at 909 ps (1.1 GHz) | `git checkout 6023501`, then `make signoff` |
| 1.1 | 0849caf | r048 | join abort, as a functional ECO on release 1.0's finished top | `git checkout 0849caf`, then `make signoff`, which rebuilds release 1.0 and runs the ECO on its top |
| 1.2 | 6346260 | r053 | clock of every SRAM gated by its own accesses, power at TT down to 56.2 mW a partition and 247.0 mW at the top | `git checkout 6346260`, then `make signoff` |
| 1.3 | c6f6151 | r062 | core clock of both levels at 833 ps (1.2 GHz) instead of 909 ps | `make signoff` on this branch |

You rebuild a release in a clean checkout of its commit, with `build/` linked to an empty folder. The abort of release 1.1 has been part of `rtl/` and `tb/` since release 1.2, and its patches, ECO configuration and ECO stage exist only at 0849caf. The sign-off runs, targets and results of releases 1.0 to 1.2 are in [doc/release_history.rst](doc/release_history.rst).

## Release 1.3

Release 1.3 moves both levels from 909 ps to 833 ps and keeps the function, cycle counts, ports, outlines, pins and floorplans of release 1.2. Both levels are rebuilt from the RTL. Each level's own sign-off configuration holds `period_ns` to at most 0.833 as a goal, while the locked limits keep 909 ps as the ceiling. Release 1.3 is signed off in the clean run r062 at commit c6f6151: both levels gave SIGNOFF PASS at 833 ps and every project script passed (`runs/20261225_speed_grade.rst`).

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), partition | 833 ps, setup and hold in both modes at SS and FF, 25 ps setup and 10 ps hold uncertainty, 5% OCV | setup +32.0 ps, hold +11.5 ps, SIGNOFF PASS | r062 |
| core clock, top | 833 ps, as for the partition | setup +21.8 ps, hold +12.6 ps, SIGNOFF PASS | r062 |
| core clock, flat over both levels | 833 ps, setup at SS and hold at FF in both modes (`make flat-timing`) | setup +14.6 ps, hold +15.4 ps (func) and +11.8 ps (shift) | r062 |
| power at TT on the workload, partition | at most 66 mW | 60.1 mW (estimate) | r062 |
| power at TT on the workload, top | at most 290 mW | 262.9 mW (estimate) | r062 |
| clock-tree pin slew at SS | at most 90 ps at every pin, both levels and flat | 72.0 ps at worst (flat, in both modes) | r062 |
| clock slew at TT | at most 60 ps (sign-off) | partition 46.5 ps, top 43.5 ps | r062 |
| SRAM clock pins | lead the registers' mean by 5 ps or more at FF and 125 ps or less at SS | partition 14.3 to 41.8 ps at FF, 19.0 to 63.0 ps at SS; top 7.4 to 23.2 ps at FF, 1.4 to 26.8 ps at SS | r062 |
| SLVT cells | at most 25% at each level | partition 18.9%, top 1.7% | r062 |
| port budgets | `ef_` 360 ps, `cs_` 450 ps, `ring_` 3.2 ns | met in the top's sign-off | r062 |
| scan shift and ring clocks | 100 MHz in shift mode, ring 125 MHz | met; scan shift simulated through all chains | r062 |
| partition outline and utilization | at most 31,240 um2, 63% | 31,236 um2, 62.6% | r062 |
| top outline | at most 175,820 um2, 3:2 | 175,816 um2, 513.54 x 342.36 um | r062 |
| top channels between partitions | at most 12 um | 11.97 and 11.98 um | r062 |
| routing layers | partition M1-M6, top M1-M7, supply M8-M9 | as required | r062 |
| static IR drop | 0.5% in a partition, 2.5% at the top, 3% in all | 0.28% and 1.16% | r062 |
| Schur chain | at most 28 cycles | 23 | r062 |
| tone period and per-tone counts | 768 lane cycles a tone (at most 775), per-tone counts equal to the model's | 768, 252 intervals equal | r062 |
| buffer latencies | inverse read to the lane operand registers in the macro's read cycle, estimate read-modify-write in two cycles | +200.4 ps and +145.0 ps at SS (`make rebank-paths`) | r062 |
| macros as placed | 52 | 52 | r062 |
| scan chains | every chain whole, on one clock | 9 of 9 at the top, 8 of 8 in the partition | r062 |
| mutants | 85% and 70% (sign-off bars) | passed at both levels | r062 |

The SDCs of both levels bound the slew on clock paths at 90 ps in every mode (`set_max_transition -clock_path`), a value derived in `doc/specification.rst`, section Clocks and modes. The sign-off's electrical check judges slew against Liberty's 320 ps alone and passed five gate clock pins at up to 115.8 ps in run r054, so `make flat-timing`, which reads every clock-tree pin of both levels at SS, FF and TT against the SDC's value, is the check of this bound, and `make signoff` fails with it. The top's post-route ECO stage buffers any clock wire whose far pin reads over 80 ps at SS on the extracted wires, since neither the tree stage's placement estimate nor the global routes saw the ring_clk wire that read 135.8 ps in run r060. Power figures rest on the SRAMs' typical-only views and the fixed per-macro power of the limits, so they are estimates.

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, by default `/opt/orfs/flow`), the team's synthesis, layout, simulation and equivalence tools, KLayout, Python 3 with numpy, and the installed sign-off command `signoff`. The tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make layout` | both levels from synthesis through routing, the post-route ECO stage and finish to GDS, and the partition's LEF and per-corner Liberty views |
| `make signoff` | `make layout`, a whole sign-off run of the partition and then of the top, and the project's own scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make ci` | the checks of a landing, described below |
| `make bench`, `make early` | the testbench on the RTL under the sign-off command, and the early sign-off of each placed level |
| `make targets` | tone period, per-tone counts, Schur chain and memory bench on the RTL |
| `make unit` | the unit benches: memory models, partition memories, ring, and the reciprocal's range over every `qn` |
| `make checks-partition`, `make checks-top` | scan shift through every chain, four-state reset check on netlists and RTL, rebanked read paths, flat timing with clock trees, drop estimate, SRAM clock gates and their arrivals at SS and FF with the gate check's self-test, and the SRAM gate enables' slack at placement and routed |
| `make flat-timing`, `make rebank-paths` | flat timing of the top with the partitions' parasitics and clock-tree figures, and the rebanked buffers' read paths |
| `make sram-clocks-partition`, `make sram-clocks-top`, `make sram-enables` | where each SRAM's gate and clock pin are clocked against the registers at SS and FF, and the gate enables' setup slack |
| `make check-floorplan`, `make check-routed` | floorplan, scan and layer targets, and routed slack and router violations against `tb/pending` |
| `make equiv-partition`, `make equiv-top` | the last netlist of the flow proved equal to the RTL |
| `make handoff`, `make handoff-check` | every hand-off view of both levels in `build/handoff/` with a checksum manifest, and each view read back (see `doc/integration.rst`) |
| `make power-classes` | the instance power of the last sign-off run of each level by class, with the fixed macro power of the limits taken out |
| `make cases-check`, `make abort-model-check` | the testbench cases against the reference model, and the model's abort self-test |
| `make long-tests`, `make abort-tests` | the repeat counter up to its saturation (about 10 minutes) and the abort sweeps (about 12 minutes), outside CI |
| `make prove-survivors`, `make cones-check` | the surviving mutants' units against the original RTL, and the cone difference of a functional ECO on the top's own synthesis, both outside CI |
| `make part-picture`, `make top-picture`, `make part-picture-gates` | a picture of each level's latest stage, and of the SRAM gates beside a column of inverse banks |

Each layout stage saves its database, and a stage runs again only when the content of its inputs or settings changes. `build/` may be a link to a cache folder.

CI runs `bash .ci/run`, which installs the packages that the project needs and runs `make ci` (`scripts/ci.sh`). Four groups run side by side:

- the top's testbench with coverage and mutants under the sign-off command, on four jobs
- the model's case check, the partition's mutants and `make targets`
- the model's abort self-test and the abort sweeps
- both levels at full size through detailed routing and the ECO stage, the withdrawn-macro check on every netlist and DEF, the early sign-off of each placed level, the floorplan checks, the routed-results check and both equivalence proofs

The run ends with a line that counts the steps passed and failed, and fails unless all 15 steps report.

## Sign-off

`signoff` is an installed tool that the project needs. It is configured in `signoff/` for the partition and for the top. A release is signed off only when one `make signoff` from a clean checkout gives SIGNOFF PASS at every level and the project's own scripts pass. Those scripts cover what the command does not measure: scan shift, the four-state reset check, flat timing across the hierarchy with the clock trees, the rebanked read paths, the SRAM clocks, utilization, channels, SLVT share, the Schur chain, tone period and per-tone counts.

The RTL is frozen at commit 7b39011. From then on an RTL change names, in its commit message, the report, review finding or failing test that calls for it.

## Open items

Every miss stands in `tb/pending` with its figure. Rows keyed `LEVEL:CHECK` are misses of the sign-off command, and rows without a colon are misses of the project's own scripts or targets. It holds one row now:

- `bench_time`: in run r062 the twelve testbench runs took 104 s under each level's sign-off command, against the 40 s that the command advises.

Mutant survivors stay within the sign-off bars, and each is proved or argued in `doc/release_history.rst`, section Mutant survivors. `make prove-survivors` fails while any is not proved, and 1 of 6 is proved (`runs/20261224_survivor_proofs.rst`).

Left open by release 1.3:

- The sign-off's electrical check judges slew against Liberty's 320 ps only, so the SDCs' 90 ps clock-path bound is checked by `make flat-timing` alone.
- The lane multiplier was not restructured, because its final adder kept +36.7 ps at 833 ps in run r054, and estimate banks 1 and 3 are not led further at FF, because the lead would come off the write data from the correlator's registers at SS (`runs/20261225_speed_grade.rst`).
- The top's own input ports are its closest class at 833 ps, with up to ten hold buffers on `ef_data`.

## Documents

- `doc/specification.rst`, the function, schedule, memories, clocks, resets, floorplan and verification plan
- `doc/interface.rst`, every port and register
- `doc/quantization.rst`, the word lengths
- `doc/integration.rst`, notes for chip integration, with the rebanked buffers' shapes and latencies
- `doc/design_review.rst`, the design review
- `doc/release_history.rst`, the releases before the current one with their sign-off runs and results
- `runs/`, the table of runs and a record of each run that decided something
