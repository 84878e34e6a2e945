# Joining initializer

The joining initializer estimates the crosstalk of a line that joins a 16-line G.fast vectoring group and extends each of 256 tones' precoder inverses from 15x15 to 16x16 by bordered inversion. It is built in ASAP7 at 1.1 GHz as four copies of one hardened partition, `join_partition`, under the top level `join_initializer`, with 52 SRAMs of the current release.

![Routed top level](runs/images/top_routed.png)

## Targets and results

Figures are from the runs in `runs/runs.csv` (the commit of each is named there), from the sign-off command's runs r029 (partition) and r033 (top), and from the project's own scripts. Timing and power figures that touch the SRAMs rest on their typical-only views and are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), partition | 909 ps, setup and hold in both modes | setup +51.8 ps, hold +11.2 ps at sign-off | r029 |
| core clock, top | 909 ps | setup +55.8 ps, hold +7.4 ps at sign-off, both modes, slow and fast corners | r033 |
| core clock, flat over both levels | 909 ps | setup +41.9 ps, hold +6.5 ps (`make flat-timing`) | r032 |
| ring clock | 125 MHz (8 ns) | met at sign-off in both modes | r033 |
| port budgets (`ef_` 360 ps, `cs_` 450 ps, `ring_` 3.2 ns) | as written in the SDC | met at the top's sign-off, ports clocked within the command's bar | r033 |
| clock trees, flat | not set | clk 490 to 656 ps insertion at SS, 296 to 405 ps at FF; largest clock slew 75.5 ps (`make flat-timing`) | r032 |
| SLVT cells | at most 25% | partition 22.5%, top 1.8% | r032 |
| partition utilization | 63% (outline frozen at 215.838 x 144.72 um) | 63.1% | r026 |
| top channels between partitions | at most 12 um | 11.970 um and 11.976 um | r032 |
| routing layers | partition M1-M6, top M1-M7, supply M8-M9 | held by the floorplan check and the routing check | r032 |
| static IR drop | 0.5% in a partition, 2.5% at the top, 3% in all | partition 0.37% (VDD); top 1.70% (VDD) and 1.31% (VSS), each partition at its own run's power | r029, r033 |
| Schur chain | at most 28 cycles | 23 cycles at two lanes (24 at five) | `make targets` |
| tone period | 768/lanes rounded up, at most 775 lane cycles a tone | 384 cycles at two lanes, 768 lane cycles | `make targets` |
| per-tone cycle counts | equal to the reference model's | 252 intervals equal in the workload run | `make targets` |
| buffer latencies after the rebank | unchanged | inverse read reaches the lane operand registers in the macro's read cycle (+242.3 ps); estimate read-modify-write in two cycles (+51.5 ps); memory bench passes | `make rebank-paths`, `make targets` |
| cells | estimate about 60,000 a partition and 30,000 top (270,000 in all); corrected plan 67,875 a partition at two lanes and 29,168 top (about 300,000 in all) | partition 67,875 synthesized (80,273 routed), top 29,168 (45,926 routed) | r026, r032 |
| SRAMs as placed | 52 | 52 (12 in each partition, 4 at the top) | r032 |

## Status

The design is not yet signed off at one commit. Each level has passed the sign-off command on its own, the partition in run r029 (commit 77aa274) and the top in run r033 (commit 05d3b48), and the project's own scripts passed on the partition of r026 and the top of r032. The design counts as signed off only when one `make signoff` from a clean checkout at one commit gives SIGNOFF PASS at both levels and every own script passes. The figures that rest on the SRAMs' typical-only views are estimates.

The RTL is frozen at commit 7b39011. From then on an RTL change names, in its commit message, the report, review finding or failing test that calls for it.

Every miss stands in `signoff/pending` with its figure. Rows keyed `LEVEL:CHECK` are misses of the sign-off command, and rows without a colon are misses of the project's own scripts or targets.

The lane count is 2 (`LANES` in `rtl/common/join_pkg.sv`), the value within 2 to 5 that brings the partition nearest its planned size. At five lanes the partition synthesized to about 95,000 cells.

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

It runs the model's case check, the testbench with coverage and mutants under the sign-off command at both levels, `make targets`, both levels at full size through detailed routing, the early sign-off of each placed level, the floorplan and routed-results checks, and both equivalence proofs, and ends with a line that counts the steps passed and failed.
