# acc_slice: accumulator memory slice

`acc_slice` is the accumulator memory slice of a weight-stationary systolic matrix core. It takes a row of eight
FP32 or INT32 column sums every cycle, adds it into one of two ping-pong buffers of four 128x64 SRAMs, and drains the
other buffer through four requantization lanes (ReLU, then INT8 or BF16) to a 64-bit valid/ready port. It is
hardened as one ASAP7 macro at 850 MHz and placed 64 times on the chip.

![Placed layout](doc/placed.png)

## Status

Figures from commit `4abfec9`, run r01 (`runs/r01_trial_placement.rst`). Measured at placement with an ideal clock.

| Target | Specification | Measured |
|---|---|---|
| Clock | 850 MHz at SS, 5% OCV, setup uncertainty 35 ps | setup slack +48.8 ps at placement (ideal clock) |
| Hold at FF | met | not run (no clock tree yet) |
| Array, command, drain budgets | 765, 530, 470 ps | worst interface slack +247.6 ps (array inputs, ideal clock) |
| Outline | 2:1, 53% starting utilization | 155.52 x 77.76 um core, 2:1, 52.9% |
| Layers | signals M1 to M7, M8 and M9 power only | signals M2 to M7, supply pins on M9 |
| Static IR drop | 3% per rail | 0.92% (placed grid, estimate, fed at all M9 pins) |
| SLVT share | at most 28% of cells | 7.1% |
| Instances | about 50,000 placed | 29,091 cells and 1,875 taps at placement |
| Throughput | no stall, 256-cycle drain | `stall_cycles` 0, `drain_cycles` 256 (testbench workload) |
| RVT after the Vt recovery ECO | at least 35% | not run |
| Sign-off | SIGNOFF PASS | not run as a whole; lock, design, bench pass |

The design is not signed off: only trial-netlist work (specification, RTL, testbench, flow through placement) has
been done, and no routed layout or whole sign-off run exists yet. Open items stand in `signoff/pending` and
`tb/pending`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the plan: targets, pipeline, budgets, floorplan, clock, power grid, size |
| `doc/interface.rst` | ports, packets, ordering and hazard outcomes, arithmetic, reset: what is seen at the ports |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `tb/README.rst` | the testbench runs |
| `tests/README.rst` | the arithmetic vectors and the model check |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, and their versions |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs sign-off's lock, design, bench and mutant checks, the
reference model against the arithmetic vectors, the flow from synthesis through placement with its constraint,
layout and floorplan checks, the equivalence of the placed netlist with the RTL, and sign-off's early checks on the
placed DEF. Every result is rebuilt from committed files into `build/`.

Required tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Python 3 with numpy, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`.

| Target | Result |
|---|---|
| `make ci` | the CI checks above |
| `make synth` | synthesized netlist in `build/flow/synth` |
| `make place-views` | placed DEF, timing and IR reports and the layout picture in `build/flow` |
| `make model-check` | reference model against `tests/cases` |
| `make vectors` | regenerates `tests/cases` from `tests/gen_vectors.py` |
