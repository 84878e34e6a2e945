# Joining initializer

The joining initializer estimates the crosstalk of a line that joins a 16-line G.fast vectoring group and extends each of 256 tones' precoder inverses from 15x15 to 16x16 by bordered inversion. It is built in ASAP7 at 1.1 GHz as four copies of one hardened partition, `join_partition`, under the top level `join_initializer`.

![Placed top level](runs/images/top_placed.png)

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.1 GHz (909 ps) | not yet run | |
| ring clock | 125 MHz (8 ns) | not yet run | |
| error feedback port budget (`ef_`) | 360 ps | not yet run | |
| coefficient link port budget (`cs_`) | 450 ps | not yet run | |
| ring port budget (`ring_`) | 3.2 ns | not yet run | |
| SLVT cells | at most 25% | not yet run | |
| partition utilization | 63% | not yet run | |
| top channels between partitions | at most 12 um | not yet run | |
| routing layers | partition M1-M6, top M1-M7, power M8-M9 | not yet run | |
| static IR drop per rail | 3% (0.5% partition, 2.5% top) | not yet run | |
| Schur chain | at most 28 cycles | not yet run | |
| tone period | 768/lanes rounded up, 154 at five lanes, 384 at the two lanes built (lane cycles a tone at most 775) | not yet run | |
| cells | about 60,000 a partition, 30,000 top | not yet run | |
| SRAMs as placed | 52 | not yet run | |
| buffer latencies after the rebank | unchanged (inverse read in the macro's read cycle, two-cycle estimate read-modify-write) | not yet run | |
| per-tone cycle counts | equal to the reference model's | not yet run | |

The runs are listed in `runs/runs.csv`, and `runs/README.rst` says how they are kept.

## Status

The design is not signed off. It is signed off only when one run of the sign-off command gives SIGNOFF PASS at every level and the project's own scripts pass. The sign-off command, `signoff`, is an installed tool that the project needs, configured in `signoff/` for the partition and for the top. Every miss stands in `signoff/pending` with its figure.

Closed: the design review of the plan and the second review's first four cases, whose fixes are in the specification (`doc/design_review.rst`).

Open: every target in the table above, and the partition power in the top's IR analysis (design review, case 23).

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
