# Joining initializer

The joining initializer estimates the crosstalk of a line that joins a 16-line G.fast vectoring group and extends each of 256 tones' precoder inverses from 15x15 to 16x16 by bordered inversion. It is built in ASAP7 as four copies of one hardened partition, `join_partition`, under the top level `join_initializer`, with 52 SRAMs of the current macro release. Each partition has two lanes (`LANES` in `rtl/common/join_pkg.sv`), the least that the specification accepts. At five lanes the partition synthesized to about 95,000 cells. The main branch carries release 1.5, which mends the normalizer's saturation of negative parts and writes both levels' timing views with scan arcs, on a new layout of both levels, with the FLAG_TONE fix of release 1.4.1 made as a metal-only ECO of its finished top.

<img src="runs/images/top_routed.png" alt="Routed top level of release 1.5" width="360">

## Releases

| release | commit | sign-off run | what changed | rebuild |
|---|---|---|---|---|
| 1.0 | 6023501 | r036 | first release, both levels at 909 ps (1.1 GHz) | `git checkout 6023501`, then `make signoff` |
| 1.1 | 0849caf | r048 | join abort, as a functional ECO on release 1.0's finished top | `git checkout 0849caf`, then `make signoff`, which rebuilds release 1.0 and runs the ECO on its top |
| 1.2 | 6346260 | r053 | clock of every SRAM gated by its own accesses | `git checkout 6346260`, then `make signoff` |
| 1.3 | c6f6151 | r062 | core clock of both levels at 833 ps (1.2 GHz) instead of 909 ps | `git checkout c6f6151`, then `make signoff` |
| 1.4 | b2a7e66 | r070 | 40 spare cell clusters in the partition and 72 at the top, for metal fixes | `git checkout b2a7e66`, then `make signoff` |
| 1.4.1 | 5b68b6a | never | FLAG_TONE[15] reads the flagged bit, by a metal-only ECO of release 1.4's top | `git checkout 5b68b6a`, then `make signoff`, which rebuilds release 1.4 and runs the ECO |
| 1.5 | ea0977f | r081 | the normalizer saturates negative parts, the timing views carry scan arcs, a new layout of both levels with the FLAG_TONE ECO on its top | `git checkout ea0977f`, then `make signoff`, which rebuilds both levels, runs the ECO and signs off its own configuration |

You rebuild a release in a clean checkout of its commit, with `build/` linked to an empty folder. The sign-off runs, targets and results of releases 1.0 to 1.4.1 are in [doc/release_history.rst](doc/release_history.rst).

## Release 1.5

Release 1.5 mends two faults of release 1.4.1 in one new layout of both levels, with the cycle counts, ports, outlines, floorplans and targets of release 1.4. The normalizer saturates a part that rounds below -32768 to 0x8000, where a row clamped from exponent 16 to 15 wrote the low 16 bits of its negative parts. Each level's Liberty views carry setup and hold arcs at every `scan_in` pin, so the top's shift-mode sign-off times the scan chains into and between the partitions. The top's tree stage hangs at most two spare flops on a leaf, and its ECO stage repairs setup that routing left under 10 ps.

Release 1.4's spare cell clusters stay, 40 in the partition and 72 at the top, each of 15 RVT cells, so that every row site lies within 30 um of one ([doc/spare_clusters.rst](doc/spare_clusters.rst)). Release 1.4.1's FLAG_TONE fix stays a metal-only ECO of the finished top (`eco/flag_tone/`, `flow/top/eco_flag_tone.tcl`), because the testbench's case `schur_flag`, which every release keeps, reads FLAG_TONE as the tone alone. It has its own sign-off configuration, `signoff/join_initializer_flag_tone.toml`, and the top's hand-off views come from its database.

Release 1.5 is signed off in the clean run r081 at commit ea0977f: the partition, the top and the FLAG_TONE ECO's configuration gave SIGNOFF PASS, and every project script passed (`runs/20261226_release_1_5.rst`). The clean run before it, r080 at commit 97e29a4, failed only the top's port skew check (47.2 ps against 41.65 ps at SS), so the top's ECO stage now brings the port registers' clocks within 30 ps of their mean.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), partition | 833 ps, setup and hold in both modes at SS and FF, 25 ps setup and 10 ps hold uncertainty, 5% OCV | setup +30.2 ps, hold +11.0 ps, SIGNOFF PASS | r081 |
| core clock, top | 833 ps, as for the partition | setup +11.8 ps, hold +10.8 ps, SIGNOFF PASS, and the same with the FLAG_TONE ECO | r081 |
| core clock, flat over both levels | 833 ps, setup at SS and hold at FF in both modes (`make flat-timing`) | setup +23.7 ps, hold +15.6 ps (func) and +11.0 ps (shift) | r081 |
| power at TT on the workload | at most 66 mW a partition and 290 mW at the top | 59.2 mW and 262.0 mW (estimates) | r081 |
| clock-tree pin slew | at most 90 ps at SS at every pin, 60 ps at TT at the registers | 75.7 ps at SS (flat), 33.7 and 44.9 ps at TT | r081 |
| port registers' clock skew | within 41.65 ps of their mean at SS, TT and FF | partition 7.5 ps, top 36.5 ps at worst | r081 |
| SRAM clock pins | lead the registers' mean by 5 ps or more at FF and 125 ps or less at SS | partition 14.7 to 46.3 ps at FF, 15.8 to 75.7 ps at SS; top 20.9 to 48.9 ps at FF, 9.5 to 57.1 ps at SS | r081 |
| SLVT cells | at most 25% at each level | partition 17.1%, top 4.2% | r081 |
| port budgets | `ef_` 360 ps, `cs_` 450 ps, `ring_` 3.2 ns | met in the top's sign-off | r081 |
| partition outline and utilization | at most 31,240 um2, 63% | 31,236 um2, 62.3% | r081 |
| top outline and channels | at most 175,820 um2, 3:2, channels at most 12 um | 513.54 x 342.36 um, 11.97 and 11.98 um | r081 |
| routing layers | partition M1-M6, top M1-M7, supply M8-M9 | as required | r081 |
| static IR drop | 0.5% in a partition, 2.5% at the top, 3% in all | 0.32% and 1.14% | r081 |
| spare cells | every row site within 30 um of a cluster's center | 40 and 72 clusters, no site farther | r081 |
| Schur chain, tone period, per-tone counts | at most 28 cycles, at most 775 lane cycles, equal to the model's | 23, 768, 252 intervals equal | r081 |
| buffer latencies | inverse read to the lane operand registers in the macro's read cycle, estimate read-modify-write in two cycles | +203.6 ps and +158.4 ps at SS (`make rebank-paths`) | r081 |
| macros as placed, scan chains | 52, every chain whole on one clock | 52, 9 of 9 at the top and 8 of 8 in the partition | r081 |
| FLAG_TONE ECO | no cell added, removed, moved or resized, at most 50 nets rerouted | 0 cells, 8 nets | r081 |

The SDCs bound the slew on clock paths at 90 ps in every mode. The sign-off's electrical check judges slew against Liberty's 320 ps alone, so `make flat-timing`, which reads every clock-tree pin of both levels at SS, FF and TT against the SDC's value, is the check of this bound, and `make signoff` fails with it. Power figures rest on the SRAMs' typical-only views and the fixed per-macro power of the limits, so they are estimates.

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, by default `/opt/orfs/flow`), the team's synthesis, layout, simulation and equivalence tools, KLayout, Python 3 with numpy, and the installed sign-off command `signoff`. The tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make layout` | both levels from synthesis through routing, the post-route ECO stage and finish to GDS, the partition's LEF and per-corner Liberty views, and the FLAG_TONE ECO on the finished top |
| `make signoff` | `make layout`, a whole sign-off run of the partition, then of the top and of the FLAG_TONE ECO, and the project's own scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make ci` | the checks of a landing, described below |
| `make bench`, `make early` | the testbench on the RTL under the sign-off command, and the early sign-off of each level placed with its clock trees |
| `make targets` | tone period, per-tone counts, Schur chain and memory bench on the RTL |
| `make unit` | the unit benches: memory models, partition memories, ring, and the reciprocal's range over every `qn` |
| `make checks-partition`, `make checks-top` | scan shift through every chain, four-state reset check on netlists and RTL, rebanked read paths, flat timing with clock trees, drop estimate, SRAM clock gates and their arrivals at SS and FF with the gate check's self-test, and the SRAM gate enables' slack at placement and routed |
| `make flat-timing`, `make rebank-paths` | flat timing of the top with the partitions' parasitics and clock-tree figures, and the rebanked buffers' read paths |
| `make sram-clocks-partition`, `make sram-clocks-top`, `make sram-enables` | where each SRAM's gate and clock pin are clocked against the registers at SS and FF, and the gate enables' setup slack |
| `make check-floorplan`, `make check-routed` | floorplan, scan, spare cell and layer targets with the spare checks' self-test, and routed slack and router violations against `tb/pending` |
| `make flag-tone-eco`, `make flag-tone-bench`, `make flag-tone-own-checks` | the FLAG_TONE ECO stage, its testbench on the patched RTL under the sign-off command, and the project's scripts on its top |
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
- the model's case check, the partition's mutants, `make targets` and the FLAG_TONE ECO's testbench
- the model's abort self-test and the abort sweeps
- both levels at full size through detailed routing and the ECO stage, the FLAG_TONE ECO on the top, the withdrawn-macro check on every netlist and DEF, the early sign-off of each placed level, the floorplan checks, the routed-results check and the three equivalence proofs

The FLAG_TONE ECO's patched sources are made once before the groups start. The run ends with a line that counts the steps passed and failed, and fails unless all 19 steps report.

## Sign-off

`signoff` is an installed tool that the project needs. It is configured in `signoff/` for the partition and for the top. A release is signed off only when one `make signoff` from a clean checkout gives SIGNOFF PASS at every level and the project's own scripts pass. Those scripts cover what the command does not measure: scan shift, the four-state reset check, flat timing across the hierarchy with the clock trees, the rebanked read paths, the SRAM clocks, utilization, channels, SLVT share, the Schur chain, tone period and per-tone counts.

The RTL is frozen at commit 7b39011. From then on an RTL change names, in its commit message, the report, review finding or failing test that calls for it.

## Open items

Every miss stands in `tb/pending` with its figure. Rows keyed `LEVEL:CHECK` are misses of the sign-off command, and rows without a colon are misses of the project's own scripts or targets. It holds one row now:

- `bench_time`: in run r081 the twelve testbench runs took 164 s under the partition's sign-off command, 157 s under the top's and 181 s under the FLAG_TONE ECO's, against the 40 s that the command advises. In r070, on an earlier machine, they took 100 and 101 s.

Mutant survivors stay within the sign-off bars, and each is proved or argued in `doc/release_history.rst`, section Mutant survivors. `make prove-survivors` fails while any is not proved, and 1 of 6 is proved (`runs/20261224_survivor_proofs.rst`).

Left open by release 1.5:

- The spare flops hang on the leaves of their nearest registers after the tree is built, not balanced with them, so a fix that takes one must time it where it stands.
- The top's tree builder takes the read link's request registers from the vertical channel up to the north margin and back to the horizontal channel, and puts the ingest's registers early. Only the ECO stage, after routing, brings the port registers within 30 ps of their mean, and the sign-off read 36.5 ps at SS against 41.65 ps.
- The top's setup stays about 10 ps above zero on the store links' input registers, which carry hold buffers and OCV on a tree of about 585 ps at SS.
- The staging SRAMs lead their registers by 9.5 to 57.1 ps at SS, inside the window but partly under the tree stage's own aim of 15 ps.
- The sign-off's electrical check judges slew against Liberty's 320 ps only, so the SDCs' 90 ps clock-path bound is checked by `make flat-timing` alone.

## Documents

- `doc/specification.rst`, the function, schedule, memories, clocks, resets, floorplan and verification plan
- `doc/interface.rst`, every port and register
- `doc/quantization.rst`, the word lengths
- `doc/integration.rst`, notes for chip integration, with the rebanked buffers' shapes and latencies
- `doc/spare_clusters.rst`, every spare cell cluster of both levels with its place and its flop's clock, generated by `make spare-list`
- `doc/design_review.rst`, the design review
- `doc/release_history.rst`, the releases before the current one with their sign-off runs and results
- `runs/`, the table of runs and a record of each run that decided something
