# Joining initializer

The joining initializer estimates the crosstalk of a line that joins a 16-line G.fast vectoring group and extends each of 256 tones' precoder inverses from 15x15 to 16x16 by bordered inversion. It is built in ASAP7 at 1.1 GHz as four copies of one hardened partition, `join_partition`, under the top level `join_initializer`, with 52 SRAMs of the current release.

![Routed top level](runs/images/top_routed.png)

## Release 1.0

Release 1.0 is commit 6023501. One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of that commit (run r036, record `runs/20261224_release.rst`) gave

```
SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS join_initializer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
```

and every project script passed on those layouts: floorplan and SLVT, routed results, scan shift at both levels, four-state reset checks, flat timing with the clock trees, rebanked read paths and `make targets`. The partition's drop estimate, which that run's script list did not yet hold, was run by hand on the same layout and read 0.33% (VDD) and 0.34% (VSS). Both levels are signed off at that commit. The later commits on this branch add documents, run records, CI grouping, the hand-off target, the survivor proofs and one testbench check, and move no layout: `make layout` at the later commit, on the release build, reruns only the ECO stages, which pass the routed databases through again, and the finished databases and the top's GDS keep their checksums.

The hand-off is built by `make handoff` into `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, databases and the release's macro list, with a checksum manifest) and read back by `make handoff-check`; see `doc/integration.rst`.

## Targets and results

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
| power at the slow corner | not set | partition 88.3 mW, top 386.5 mW | r036 |

## Status

Closed: both levels signed off at one commit (r036), the frozen outline, the ECO stage at both levels (exercised on real hold misses in r035, -8.7 ps to +11.2 ps), the hand-off views with their read-back, the withdrawn-macro check in CI (seen to fail on `tests/cases/withdrawn/`), and a note per rebanked buffer in `doc/integration.rst`.

Open, each listed in `signoff/pending` or in its run record:

- `bench_time`: the testbench runs take about 110 s under the sign-off command against the 40 s it advises.
- Mutant survivors within the mutation bars: the drain engine's buffer-free bypass (not caught, since it changes only the partition's drain pauses, which the top absorbs), and six survivors of the Schur unit, the load engine, the load queue and the normalizer, of which the load engine's word count is proved equivalent, `g_lead[5]` got no answer from the equivalence checker, and four differ at their own unit's ports and stay argued at the partition's ports. The ingest's `skip_repeat[14]` needs 16,384 repeated symbols and is not reached by a bench run. The Schur unit's `x_order` mutant points at a possible fault in the flag of a tone whose previous tone's reciprocal saturates a row, which no bench case decides (`runs/20261224_survivor_proofs.rst`).

The RTL is frozen at commit 7b39011. From then on an RTL change names, in its commit message, the report, review finding or failing test that calls for it.

Every miss stands in `signoff/pending` with its figure. Rows keyed `LEVEL:CHECK` are misses of the sign-off command, and rows without a colon are misses of the project's own scripts or targets.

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
| `make checks-partition`, `make checks-top` | scan shift through every chain, four-state reset check on netlists and RTL, rebanked read paths, flat timing with clock trees, drop estimate |
| `make check-floorplan`, `make check-routed` | floorplan, scan and layer targets, and routed slack and router violations against `signoff/pending` |
| `make equiv-partition`, `make equiv-top` | the last netlist of the flow proved equal to the RTL |
| `make prove-survivors` | the surviving mutants' units against the original RTL in the equivalence checker; fails while any is not proved (1 of 6 proved, see `runs/20261224_survivor_proofs.rst`) |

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

It runs three groups side by side, on four threads each: the top's testbench with coverage and mutants under the sign-off command; the model's case check, the partition's mutants and `make targets`; and both levels at full size through detailed routing and the ECO stage, the withdrawn-macro check on every netlist and DEF, the early sign-off of each placed level, the floorplan and routed-results checks, and both equivalence proofs. It ends with a line that counts the steps passed and failed, and fails unless all 13 report. The rehearsal r038 on a clean checkout passed 13 of 13 in 22 minutes.
