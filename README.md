# Joining initializer

The joining initializer estimates the crosstalk of a line that joins a 16-line G.fast vectoring group and extends each of 256 tones' precoder inverses from 15x15 to 16x16 by bordered inversion. It is built in ASAP7 at 1.1 GHz as four copies of one hardened partition, `join_partition`, under the top level `join_initializer`.

![Routed top level](runs/images/top_routed.png)

## Targets and results

Figures are from the runs in `runs/runs.csv` (r011 to r024, commit named there) and from the testbench under the sign-off command. Timing figures that touch the SRAMs rest on their typical-only views and are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), partition | 909 ps, setup and hold in both modes | met: setup +47.6 ps, hold +11.6 ps at sign-off | r019, r023 |
| core clock, top | 909 ps | +84.4 ps setup, +6.0 ps hold by the router's own extraction; sign-off slack not run | r021 |
| ring clock | 125 MHz (8 ns) | met by the router's own extraction; sign-off not run | r021 |
| port budgets (`ef_` 360 ps, `cs_` 450 ps, `ring_` 3.2 ns) | as written in the SDC | held by the early sign-off (sdc, constrained); slack at the ports not signed off | r022 |
| SLVT cells | at most 25% | partition 17.7%, top 1.7% | r020, r021 |
| partition utilization | 63% | 62.8% | r020 |
| top channels between partitions | at most 12 um | 11.958 um and 11.976 um | r021 |
| routing layers | partition M1-M6, top M1-M7, supply M8-M9 | held by the floorplan check and the routing check | r020, r021 |
| static IR drop | 0.5% in a partition, 2.5% at the top | partition 0.57% (VDD) and 0.59% (VSS), **missed**; top not run | r023 |
| Schur chain | at most 28 cycles | 23 cycles at two lanes (24 at five) | extension unit bench |
| tone period | 768/lanes rounded up, at most 775 lane cycles a tone | 384 cycles at two lanes, 768 lane cycles | testbench workload run |
| cells | about 60,000 a partition, 30,000 top | partition 67,277 synthesized (79,223 routed), top 29,183 (48,389 routed) | r020, r021 |
| SRAMs as placed | 52 | 52 (12 in each partition, 4 at the top) | r021 |
| buffer latencies after the rebank | unchanged | inverse read reaches the lane operand registers in the macro's read cycle; estimate read-modify-write in two cycles; per-tone counts equal the model's | testbench, unit benches |
| per-tone cycle counts | equal to the reference model's | 252 intervals equal in the workload run | testbench workload run |

## Status

The design is not signed off. It is signed off only when one run of the sign-off command gives SIGNOFF PASS at every level and the project's own scripts pass. The sign-off command, `signoff`, is an installed tool that the project needs, configured in `signoff/` for the partition and for the top. Every miss stands in `signoff/pending` with its figure.

The lane count is 2 (`LANES` in `rtl/common/join_pkg.sv`), the value within 2 to 5 that brings the partition nearest its planned size. At five lanes the partition synthesized to about 95,000 cells.

Closed: the design review of the plan and the second review's first four cases (`doc/design_review.rst`), the partition's layout from synthesis to GDS with timing met at sign-off, and the top's layout to GDS.

Open: the partition's static IR drop, the top's whole sign-off (slack, power, IR, DRC and LVS not yet run), the partition power in the top's IR analysis (design review, case 23), and RTL freeze.

## Documents

- `doc/specification.rst`, the function, schedule, memories, clocks, resets, floorplan and verification plan
- `doc/interface.rst`, every port and register
- `doc/quantization.rst`, the word lengths
- `doc/integration.rst`, notes for chip integration
- `doc/design_review.rst`, the design review

## Tests

Run the checks of a landing with

```
make ci
```

The tools that run each step, and their versions, are listed in `tools/README.rst`.
