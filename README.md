# acc_slice: accumulator memory slice

`acc_slice` is the accumulator memory slice of a weight-stationary systolic matrix core. It takes a row of eight
FP32 or INT32 column sums every cycle, adds it into one of two ping-pong buffers of four 128x64 SRAMs, and drains the
other buffer through four requantization lanes (ReLU, then INT8 or BF16) to a 64-bit valid/ready port. It is
hardened as one ASAP7 macro at 850 MHz and placed 64 times on the chip.

![Routed layout](doc/routed.png)

## Status

Figures from commit `240237a`, run r09 (`runs/r09_signoff_pass.rst`): sign-off on the routed layout gave
`SIGNOFF PASS acc_slice: 28 passed`, and the project's own checks (`make own-checks`) passed on the same layout.
This is a block of one level, so its flat timing is its own timing.

RTL freeze: the RTL is frozen at commit `db4fad3` (27,378 synthesized cells, 6,347 um2 with the macros), and the
outline that 53% starting utilization gives is fixed at a die of 159.84 x 79.92 um and a core of 155.52 x 77.76 um.

| Target | Specification | Measured (r09) |
|---|---|---|
| Clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 35 ps | setup slack +15.8 ps at SS |
| Hold | met at FF, uncertainty 8 ps | hold slack +2.9 ps at FF |
| Array, command, drain budgets | 765, 530, 470 ps | met (`arr_stall` output +53.9 ps at SS) |
| Scan shift mode | 100 MHz | setup slack +5.4 ns |
| Outline | 2:1, 53% starting utilization | 159.84 x 79.92 um die, 155.52 x 77.76 um core, 52.9% |
| Layers | signals M1 to M7, M8 and M9 power only | signals M2 to M7, supply pins on M9 |
| Static IR drop | 3% per rail | 0.66% (sign-off, at the SRAMs' Liberty power of 4.7 mW each) |
| SLVT share | at most 28% of cells | 6.1% |
| Instances | about 50,000 placed | 33,230 cells placed (27,370 synthesized) plus taps and fill |
| Throughput | no stall, 256-cycle drain | `stall_cycles` 0, `drain_cycles` 256 |
| DRC, router, LVS | clean | 0, 0, pass |
| Coverage, mutants | 90%, 85% and 70% | 100%, 93% and 95% |
| RVT after the Vt recovery ECO | at least 35%, timing met | not done yet |

`make signoff` from a clean checkout of commit `259fd62` rebuilt everything to GDS in 13 minutes, gave
`SIGNOFF PASS acc_slice: 28 passed` (the lock check was not applicable there, because that checkout had no locked
copy beside it; it passes in the project's own tree, run r09), and every own check passed: scan shift, four-state
reset, Vt mix, floorplan and scan targets, clock insertion and skew, and the hand-off views. The closed design is
therefore signed off. The Vt recovery ECO and its own sign-off configuration are not started. No item is open, so
`signoff/pending` and `tb/pending` do not exist.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the plan: targets, pipeline, budgets, floorplan, clock, power grid, size |
| `doc/interface.rst` | ports, packets, ordering and hazard outcomes, arithmetic, reset: what is seen at the ports |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `doc/integration.rst` | pins, timing, reset, test and power for chip integration |
| `tb/README.rst` | the testbench runs |
| `tests/README.rst` | the arithmetic vectors and the model check |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, and their versions |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs sign-off's lock, design, bench, coverage and mutant checks, the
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
| `make route-views` | routed DEF, GDS, netlist, SPEF, timing and clock reports and the picture |
| `make signoff` | the whole sign-off run on the routed layout, then `make own-checks` |
| `make model-check` | reference model against `tests/cases` |
| `make vectors` | regenerates `tests/cases` from `tests/gen_vectors.py` |
