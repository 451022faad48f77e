# acc_slice: accumulator memory slice

`acc_slice` is the accumulator memory slice of a weight-stationary systolic matrix core. It takes a row of eight
FP32 or INT32 column sums every cycle, adds it into one of two ping-pong buffers of four 128x64 SRAMs, and drains the
other buffer through four requantization lanes (ReLU, then INT8 or BF16) to a 64-bit valid/ready port. It is
hardened as one ASAP7 macro, placed 64 times on the chip, in two speed grades of one footprint: 850 MHz (releases
1.0 and 1.1) and 950 MHz (release 1.2). Release 1.3 is a derivative for the next chip's core, release 1.1's function
at 850 MHz in a compact outline with 18.6% less area. Release 1.4 is release 1.3 with 350 spare cells, for its
tape-out, and a first metal-only revision of it in which every BF16 zero drains as +0. Release 1.5 is a new base of
the compact slice for the next tape-out, with each SRAM clock gated by its port's enable, which brings the slice from
52.1 to 31.1 mW at TT on the sustained workload, with the metal revision's function in its RTL, and whose drain lets
back-to-back tiles of every size run unstalled.

![Routed layout](doc/routed.png)

The closed design is hardened with an LVT base, and a Vt recovery ECO then swaps cells to RVT on the routed database
without moving a cell or a wire (release 1.0). Release 1.1 adds the symmetric INT8 range (SET_MODE bit 2) as a
functional ECO on that database, and its database is the 850 MHz hand-off. Release 1.2 closes the same function at
950 MHz from the RTL in the same outline, pins and grid, with its own Vt recovery, whose database is the 950 MHz
hand-off. Release 1.3 closes release 1.1's function at 850 MHz in a 2:1 outline of 144.18 x 72.09 um at 65% starting
utilization, with its own Vt recovery and views, and needs a new slot in the core. Release 1.4's base is release 1.3
with spare cells by region, Vt-recovered, under release 1.3's abstract; its metal revision rewires 40 of the spares and
changes only the masks of M1 to M4 and V1 to V3. Release 1.5 rebuilds release 1.4's base with two clock gates in each
SRAM wrapper, set aside before the clock tree and hung beside their macros after it, and a drain that starts as its
tile closes, closes it and recovers its Vt by the same method with a hold guard at FF, under release 1.3's abstract. The map shows the 1.1 cells by Vt
(RVT blue, LVT orange, SLVT red), with the SRAMs in grey:

![Vt map of the ECO](doc/vt_eco.png)

## Status

Figures from commit `934db2a` for the closed design (run r12, `runs/r12_scan_order.rst`) and release 1.0, its Vt
recovery ECO (run r13, `runs/r13_vt_recovery.rst`), from commit `73b01a9` for release 1.1, the INT8 range ECO
(run r15, `runs/r15_int8_range.rst`), from commit `0f4ce3b` for the 950 MHz grade, closed (run r21) and
Vt-recovered as release 1.2 (run r22, both in `runs/r21_g950_footprint.rst`), and from commit `fe78060` for the
compact outline, closed (run r25) and Vt-recovered as release 1.3 (run r26, both in `runs/r25_compact_closed.rst`),
from commit `cbd9061` for release 1.4's closed base (run r29) and base (run r30, both in `runs/r29_spare_closed.rst`),
from commit `5177c37` for its metal revision (run r32, `runs/r32_metal_revision.rst`), and from commit `bc937b7` for
release 1.5's closed layout and Vt recovery (run r41, `runs/r41_small_tiles.rst`). The small-tile figures of releases 1.0
to 1.4 (21 stall cycles) come from the clean run of r41.
Release 1.5 is signed off: `SIGNOFF PASS acc_slice_compact_lp: 28 passed`, `SIGNOFF PASS
acc_slice_compact_lp_eco: 29 passed` and `SIGNOFF PASS acc_slice_compact_lp_ir: 28 passed` (run r41). The ten
configurations of releases 1.0 to 1.4 are not: since the limits hold `bench_small_tile_stall_cycles` at 0, each gives
`SIGNOFF OPEN` with that goal (21) as its one open item, listed in `tb/pending`. Before that goal they gave
`SIGNOFF PASS acc_slice: 28 passed`, `SIGNOFF PASS acc_slice_eco: 29 passed`,
`SIGNOFF PASS acc_slice_eco_int8: 29 passed`, `SIGNOFF PASS acc_slice_950: 28 passed`,
`SIGNOFF PASS acc_slice_950_eco: 29 passed`, `SIGNOFF PASS acc_slice_compact: 28 passed`,
`SIGNOFF PASS acc_slice_compact_eco: 29 passed`, `SIGNOFF PASS acc_slice_compact_spare: 28 passed`,
`SIGNOFF PASS acc_slice_compact_spare_eco: 29 passed` and `SIGNOFF PASS acc_slice_compact_metal: 29 passed` (the runs
that wrote their rows of `runs/signoff.csv`). The project's own checks passed on the ten layouts of releases 1.0 to 1.4 and on both layouts of release 1.5, whose SRAM
paths keep release 1.4's margins (`make lp-sram-margins`). The 950 MHz grade's abstract equals
release 1.1's, the abstracts of releases 1.4 and 1.5 equal release 1.3's, and the released layouts (1.0 to 1.4)
rebuild equal to their committed reference (`released/layouts.txt`). This is a block of one level, so its flat
timing is its own timing.

RTL freeze: the RTL is frozen at commit `db4fad3` (27,378 synthesized cells, 6,347 um2 with the macros), and the
outline that 53% starting utilization gives is fixed at a die of 159.84 x 79.92 um and a core of 155.52 x 77.76 um.
Later RTL commits changed only simulation assertions; the synthesized netlist is byte-identical. Releases 1.1, 1.2
and 1.3 change the RTL only through `eco/int8_range.patch`, applied to a copy. The 950 MHz grade and the compact
outline needed no further RTL change. Release 1.4's metal revision adds `eco/bf16_zero.patch` on top, at the drain
output registers, and its netlist is the base's with 40 spares rewired. Release 1.5 adds `eco/sram_clock_gate.patch`
(the SRAM clock gates) and then `eco/drain_row_wait.patch` (the drain's start at tile close and per-row read wait) to
that copy, and is synthesized and laid out from it.

| Target | Specification | Closed design (r12) | Release 1.0, Vt recovery ECO (r13) | Release 1.1, INT8 range ECO (r15) | 950 MHz grade, closed (r21) | Release 1.2, Vt recovery (r22) | Compact outline, closed (r25) | Release 1.3, Vt recovery (r26) | Release 1.4 closed base (r29) | Release 1.4 base, Vt recovery (r30) | Release 1.4 metal revision (r32) | Release 1.5 closed (r41) | Release 1.5, Vt recovery (r41) |
|---|---|---|---|---|---|---|---|---| --- | --- | --- | --- | --- |
| Clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 35 ps | setup slack +17.7 ps | +12.8 ps | +12.8 ps | +15.3 ps at 950 MHz (1.052 ns) | +11.0 ps | +22.4 ps at 850 MHz | +13.1 ps | +13.0 ps (`arr_stall` output) | +13.1 ps | +13.1 ps | +30.7 ps | +12.9 ps |
| Hold | met at FF, uncertainty 8 ps | hold slack +2.8 ps | +6.3 ps | +6.3 ps | +6.9 ps | +8.9 ps | +7.0 ps | +10.8 ps | +3.5 ps | +8.8 ps | +8.8 ps | +5.6 ps | +5.5 ps |
| Array, command, drain budgets | 765, 530, 470 ps | met | met | met | 684, 475, 421 ps at 950 MHz: met | met | 765, 530, 470 ps: met | met | met | met | met | met | met |
| Scan shift mode | 100 MHz | setup slack +5.4 ns | +5.4 ns | +5.4 ns | +5.4 ns | +5.4 ns | +5.4 ns | +5.4 ns | +5.4 ns | +5.4 ns | +5.4 ns | +5.4 ns | +5.4 ns |
| Outline | 2:1, 53% starting utilization, die at most 12,774.5 um2 | 159.84 x 79.92 um (12,774.4 um2), core 155.52 x 77.76 um | unchanged | unchanged | unchanged, 53.2% starting utilization (reported) | unchanged | 144.18 x 72.09 um (10,394 um2, goal at most 10,400), core 139.86 x 69.93 um, 65.5% starting utilization (65% within 1%) | unchanged | release 1.3's, 65.5% (spares not counted) | unchanged | unchanged | release 1.3's, 65.5% (gates and spares not counted) | unchanged |
| Layers | signals M1 to M7, M8 and M9 power only | signals M2 to M7, supply pins on M9 | unchanged | unchanged | unchanged | unchanged | signals M2 to M7, supply pins on M9 | unchanged | signals M2 to M7, supply pins on M9 | unchanged | unchanged | signals M2 to M7, supply pins on M9 | unchanged |
| Static IR drop | 3% per rail | 0.66% | 0.66% | 0.66% | 0.74% | 0.74% | 0.70% | 0.70% | 0.70% | 0.70% | 0.70% | 0.35% (SRAMs at their gated power) | 0.33%; 0.45% at 3 mW per SRAM (`acc_slice_compact_lp_ir`) |
| SLVT share | at most 28% of cells | 9.4% | 4.7% | 4.8% | 6.4% | 3.5% | 3.2% | 2.8% | 3.0% | 2.5% | 2.5% | 8.8% | 5.7% |
| RVT share | at least 35% after the ECO | 0% | 83.4% | 83.2% | 0% | 84.3% | 0% | 87.3% | 0% | 88.4% | 88.4% | 0% | 82.0% (read data paths kept at their Vt) |
| Cell leakage at TT | recovered by the ECO | 62.5 uW (workload) | 20.6 uW (workload) | 20.5 uW (no workload) | 53.3 uW (workload) | 19.2 uW (workload) | 44.3 uW (no workload) | 14.5 uW (no workload) | 43.9 uW (no workload) | 13.9 uW (no workload) | 13.9 uW (no workload) | 63.9 uW (no workload) | 26.7 uW (no workload) |
| Power at TT (workload) | reported | 52.79 mW, 37.7 mW of it in the SRAMs | 52.06 mW | 51.99 mW | 58.98 mW, 42.05 mW of it in the SRAMs | 58.23 mW | 52.82 mW, 37.73 mW of it in the SRAMs | 52.17 mW | 52.83 mW | 52.14 mW | 52.16 mW | 31.86 mW, 16.41 mW of it in the SRAMs | 31.14 mW, 16.41 mW of it in the SRAMs (at most 40: met) |
| Instances | about 50,000 placed | 31,907 cells placed (27,370 synthesized) plus taps and fill | unchanged, 26,996 resized | 58 added, 3 removed, 49 resized, 0 moved | 33,174 cells placed (27,825 synthesized) plus taps and fill | unchanged, 28,247 resized | 32,467 cells placed (27,521 synthesized) plus taps and fill | unchanged, 28,403 resized | 33,232 cells placed, 350 of them spares (38.9 um2), plus taps and fill | unchanged, 29,445 resized (spares kept LVT) | 0 added, removed, moved or resized; 40 spares rewired, 112 nets routed | 34,115 cells placed, with 16 SRAM clock gates, 14 delay cells before them, a root clock buffer and 350 spares, plus taps and fill | unchanged, 28,288 resized (spares, clock and scan enable trees and read data paths kept, one register by the hold guard) |
| Throughput | no stall with back-to-back tiles of one size, 3 to 128 rows per pass, two or more passes; 256-cycle drain | `stall_cycles` 0, `drain_cycles` 256; 3- and 4-row tiles stall 4 and 3 cycles at every second boundary (`small_tile_stall_cycles` 21): missed | same | same | same | same | same | same | same | same | same | `stall_cycles` 0, `drain_cycles` 256, `small_tile_stall_cycles` 0; no stall from 3 to 128 rows (`make lp-tile-sweep`) | same |
| DRC, router, LVS | clean | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Frozen | against the released layout | | ports, pins, outline, logic, placement, clock tree, every layer | ports, pins, pin order, outline, placement, clock tree, netlist with each change listed, V7 to M9 | | ports, pins, outline, logic, placement, clock tree, every layer | | ports, pins, outline, logic, placement, clock tree, every layer |  | ports, pins, outline, logic, placement, clock tree, every layer | ports, pins, pin order, outline, base layers, clock tree, V0, V4 to V9 and M5 to M9 (M1 to M4 and V1 to V3 changed) |  | ports, pins, outline, logic, placement, clock tree, every layer |
| Equivalence | ECO netlist equal to its RTL | equivalence check, placed netlist | sign-off equiv | equivalence check and sign-off equiv against the patched RTL | equivalence check, placed netlist; sign-off equiv | sign-off equiv | equivalence check, placed netlist; sign-off equiv | sign-off equiv | sign-off equiv | sign-off equiv | equivalence check and sign-off equiv against the twice-patched RTL | equivalence check of the placed netlist against the four times patched RTL; sign-off equiv | sign-off equiv |
| Coverage, mutants | 90%, 85% and 70% | 100%, 93% and 95% | same | 100%, 93% and 100% on the patched RTL and testbench | 100%, 93% and 100% (1.1 testbench) | same | 100%, 93% and 100% (1.1 testbench) | same | 100%, 93% and 100% (1.1 testbench) | same | 100%, 93% and 100% (twice-patched testbench, `bf16_zero` as its own bench) | 100%, 93% and 100% (locked testbench, `bf16_zero` as its own bench); survivors killed by the gating check | same |
| Footprint (LEF) | 950 MHz grade equal to release 1.1's; release 1.3 a new outline | | | | every metal shape inside release 1.1's obstructions and pins | abstract equal to release 1.1's in size, pins, pin shapes, supply pins, layers and obstructions | own outline and pins, not a drop-in for 1.1 | own abstract, checked against the die and the RTL | same wiring as the base | every metal shape inside release 1.3's obstructions and pins; LEF equal to 1.3's | LEF equal to the base's | same wiring as the Vt recovery | LEF equal to 1.3's; every metal shape inside 1.3's obstructions and pins |

Release 1.0 (run r14, `runs/r14_release.rst`): `signoff run --release` passed on both configurations, and `make
signoff` in a fresh clone of commit `2090deb` rebuilt the closed design, the ECO and the views in 22 minutes, gave
both `SIGNOFF PASS` lines and passed every own check. Release 1.1 (run r16, `runs/r16_release_1_1.rst`): `signoff run
--release` passed on the INT8 configuration (`SIGNOFF PASS acc_slice_eco_int8: 30 passed`), and `make signoff` in a
fresh clone of commit `6af9764` rebuilt all three layouts and their views in 44 minutes, gave all three `SIGNOFF PASS`
lines and passed every own check. Release 1.2 (run r23, `runs/r23_release_1_2.rst`): `signoff run --release` passed on
both grade configurations (`SIGNOFF PASS acc_slice_950: 29 passed`, `SIGNOFF PASS acc_slice_950_eco: 30 passed`), and
`make signoff` in a fresh clone of commit `7153483` rebuilt all five layouts byte for byte and their views in 83
minutes, gave all five `SIGNOFF PASS` lines and passed every own check, the comparison of the grade's abstract with
release 1.1's included. Release 1.3 (run r27, `runs/r27_release_1_3.rst`): `signoff run --release` passed on both
compact configurations (`SIGNOFF PASS acc_slice_compact: 29 passed`, `SIGNOFF PASS acc_slice_compact_eco: 30 passed`),
and `make signoff` in a fresh clone of commit `baa60e4` rebuilt all seven layouts byte for byte and their views in 102
minutes, gave all seven `SIGNOFF PASS` lines, passed every own check and found the released layouts equal to their
committed reference. A first clean run of commit `d784ee0` passed every sign-off too, but one own check could not find
its input and the target failed; `baa60e4` mended it. Release 1.4 (run r33, `runs/r33_release_1_4.rst`): `signoff run
--release` passed on all three new configurations (`SIGNOFF PASS acc_slice_compact_spare: 29 passed`, `SIGNOFF PASS
acc_slice_compact_spare_eco: 30 passed`, `SIGNOFF PASS acc_slice_compact_metal: 30 passed`), and `make signoff` in a
fresh clone of commit `a5b3d92` rebuilt all ten layouts byte for byte and their views in 153 minutes, gave all ten
`SIGNOFF PASS` lines, passed every own check (the spare check and the metal revision's function checks included) and
found releases 1.0 to 1.3 equal to their committed reference. Release 1.5 as laid out again with the drain change (run r41, `runs/r41_small_tiles.rst`): `signoff run --release`
passed on all three configurations (`SIGNOFF PASS acc_slice_compact_lp: 29 passed`, `SIGNOFF PASS
acc_slice_compact_lp_eco: 30 passed`, `SIGNOFF PASS acc_slice_compact_lp_ir: 29 passed`), and `make signoff` in a fresh clone of commit `b3b1982`, with an
empty `HOME`, rebuilt all twelve layouts and their views in 216 minutes, with release 1.5's DEFs and netlist
byte-identical to those signed off above, gave `SIGNOFF PASS` on release 1.5's three configurations and `SIGNOFF OPEN`
on the ten of releases 1.0 to 1.4 (the small-tile goal alone), passed every own check, found releases 1.0 to 1.4 equal
to their committed reference (6,443 items) and exited 0. Its earlier layouts (runs r36 to r40) are replaced. `doc/release.rst` says what 1.0 to 1.5 contain.

Open in release 1.1: the router moved 9 nets that the ECO did not change, and the frozen check holds only V7 to M9
unchanged. The cell leakage figures leave out the SRAMs' leakage (about 1.03 mW at TT). Every SRAM figure, in power
and in the timing of paths that touch the SRAMs, rests on the SRAM's typical-only view, so it is an estimate.

Open in release 1.2: no check fails but the small-tile goal (below). Known and left: the `arr_stall` register is clocked one tree level early, which raises the
grade's clock skew at SS to 44.6 ps, against 25.6 ps before the move (run r18); the Vt recovery leaves 514 endpoints
within 20 ps of the period (run r22); the grade's router keeps out of the parts of the 1 um edge band that release
1.1's abstract leaves free, so the grade's own abstract is not its hand-off, and the hand-off carries release 1.1's
obstructions, which the footprint check finds to hold every metal shape of the grade (run r21). The SRAM figures rest
on the SRAM's typical-only view, as in release 1.1.

Open in release 1.3: no check fails but the small-tile goal (below). Known and left: the port
registers are clocked one tree level early so that none is reached later than in r12, which puts hold delay on the
outputs for the shift-mode budget, so `arr_stall`'s clock to output at SS is 345 ps against 298 ps in release 1.1
(run r25); the Vt recovery leaves 386 endpoints within 20 ps of the period (run r26); the bands between the macros and
the die edge run at about 80% of their rows, because the macros' row halos take about 1,000 um2 of the core, though
global routing leaves only 2 overflowing tracks and detailed routing ends with no violation; the congestion map counts
global-route guides and reads high on M3 and M4 against the router's own figures.

Open in release 1.4: no check fails but the small-tile goal (below). Known and left: the edge
keep-outs that hold the base inside release 1.3's abstract cost the `arr_stall` output 25 ps (+38.0 ps without them,
+13.0 ps with them, run r29); the scratch routing of the metal revision reports about 35,000 violations between its
temporary blockages on V4 to M6 and the fixed wires of other nets, none on a changed net, and sign-off's DRC of the
result is clean (run r32); the sign-off bench holds twelve runs at most, so the directed test `bf16_zero` runs as a
bench of its own, which sign-off's gate simulation and release bars do not count, and the project runs it on the
ECO netlist itself; the spare flops' hold muxes are planned from spare gates but none has been built; the two
surviving mutants are release 1.0's. As before, DRC is sampled and the SRAM figures rest on the typical-only view.

Open in releases 1.0 to 1.4: the throughput target as the requirements give it. With back-to-back two-pass tiles of
3 rows `arr_stall` is high for 4 cycles at every second tile boundary, and with 4 rows for 3 cycles, which gives 21
stall cycles in the testbench's small-tile run against the limit of 0 (`tb/pending`, plan section Small tiles). These
releases keep their RTL, layouts and abstracts, so the miss stays in them; release 1.5 meets the target.

Open in release 1.5 (run r41): `tb/pending` holds one row for release 1.5, and every own target of release 1.5 is met.

- Listed survivor: sign-off's mutant that holds the test enable of one register-bank clock gate high survives the
  locked testbench, since a gate tied on changes only power; the gating check kills it, and also kills the other
  survivor (an unreset valid bit), but only as an unknown in its four-state reset run.
- Closed in run r41: back-to-back tiles of 3 and 4 rows with two passes no longer stall the array. The drain starts
  in the cycle after its tile closes and reads each row once its last write has landed (`eco/drain_row_wait.patch`),
  which gives `small_tile_stall_cycles` 0, and the tile sweep finds no stall at any size from 3 to 128 rows at two
  and three passes, on the RTL and the Vt recovery's netlist, while the RTL without the patch fails it at 3 and 4
  rows. The new layout keeps release 1.4's SRAM path margins (read address and enable setup at SS 162.9 against
  145.5 ps, write hold at FF 27.6 against 19.2 ps, read data setup at SS 790.2 against 788.7 ps, read data hold at FF
  162.2 against 159.0 ps), and its slow view's minimum period equals the routed one (1166.5 against 1166.7 ps).
  The Vt recovery gained a hold guard at FF, which took back the one swap that cost a direct scan hop 1.1 ps.
- Known and left: a drain can now pause once, for up to three cycles, when row 1 or 2 is among the last three rows of
  its tile (interface specification, Drain beats); the tile sweep does not hold `drain_ready` low, sends no
  configuration packet between tiles and drains INT32 tiles only. The guard bands on the SRAM paths act only in the
  flow and the Vt recovery, and the SRAM path margins are checked on the routed layouts afterwards
  (`make lp-sram-margins`). The power figures and so the saving rest on the SRAM's typical-only Liberty, and a
  compiled SRAM saves part of its clock power inside the macro, so on silicon the gain would be smaller. The gating
  check runs without delays, and its scan run shifts zeros in one long shift with no capture cycles. The Vt recovery
  keeps the scan enable tree and the read data paths at their Vt, and has the hold guard, in release 1.5 only. As
  before, DRC is sampled.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the plan: targets, pipeline, budgets, floorplan, clock, power grid, size |
| `doc/interface.rst` | ports, packets, ordering and hazard outcomes, arithmetic, reset: what is seen at the ports |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `doc/integration.rst` | pins, timing, reset, test and power for chip integration, and the hand-off views |
| `doc/release.rst` | what releases 1.0 to 1.5 contain, what is an estimate and what is open |
| `tb/README.rst` | the testbench runs |
| `tests/README.rst` | the arithmetic vectors, the model check and the clock gating check |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, and their versions |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs sign-off's lock, design, bench, coverage and mutant checks, the
reference model against the arithmetic vectors, the assertions from random starts and on planted faults, the flow
from synthesis through placement with its constraint, layout and floorplan checks, the equivalence of the placed
netlist with the RTL, sign-off's early checks on the placed DEF, and then the flow to GDS and the Vt recovery ECO,
whose timing must stay met in every mode at every corner. Last come the INT8 range ECO with the equivalence of its
netlist, the planted wrong patch, the model check and the release 1.0 testbench on the patched copy, and sign-off's
function checks on the patched RTL and testbench. For the 950 MHz grade it runs synthesis through placement with the
constraint, layout and floorplan checks, the equivalence of the placed netlist, sign-off's early checks and a
comparison of the placed abstract's pins with release 1.1's. Beside all of that, in a build folder of its own, it
runs the compact outline (release 1.3) from synthesis through placement with its constraint, layout and floorplan
checks (the floorplan check also on the released outline, which must miss 65%), the equivalence of its placed
netlist and sign-off's early checks. In a third build folder it runs release 1.4's closed base through placement
with the same checks, and the metal revision's function checks: the reference model on the regenerated vectors, the
directed test `bf16_zero` on the twice-patched RTL, the planted RTL faults, and sign-off's function checks on the
twice-patched RTL and testbench. In a fourth build folder it runs release 1.5's layout through placement with the same
checks, the gating check on the four times patched RTL with its bad cases, the tile sweep on that RTL with its planted
case, and sign-off's function checks on that RTL and the locked testbench. Every result is rebuilt from committed files into `build/`.

Required tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Verilator,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Python 3 with numpy, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`.

| Target | Result |
|---|---|
| `make ci` | the CI checks above |
| `make synth` | synthesized netlist in `build/flow/synth` |
| `make place-views` | placed DEF, timing and IR reports and the layout picture in `build/flow` |
| `make route-views` | routed DEF, GDS, netlist, SPEF, timing and clock reports and the picture |
| `make eco` | the Vt recovery ECO on the routed layout, with its timing before and after, in `build/eco` |
| `make eco-views` | the hand-off views from the ECO database in `build/eco/views` |
| `make eco-int8` | the INT8 range ECO on the release 1.0 database, with timing before and after and its equivalence, in `build/eco_int8` |
| `make eco-int8-views` | the release 1.1 hand-off views in `build/eco_int8/views` |
| `make eco-int8-checks` | scan shift, reset, Vt, floorplan and views checks on the INT8 ECO, its function checks and the planted wrong patch |
| `make g950-place` | the 950 MHz grade through placement in `build/g950/flow` |
| `make g950-route` | the closed 950 MHz grade to GDS, with its timing and clock reports |
| `make g950-eco` | the grade's Vt recovery in `build/g950/eco`, with timing before and after |
| `make g950-closed-checks` | scan shift, reset, Vt, floorplan, clock and footprint checks on the closed grade |
| `make g950-eco-checks` | the same checks on the grade's Vt recovery, and its hand-off views in `build/g950/eco/views` |
| `make g950-lef-compare` | the grade's abstract against release 1.1's, with the moved-pin case and the footprint check's planted-wire case |
| `make g950-groups` | setup slack by path group of the grade at placement and after routing |
| `make compact-place` | the compact outline (release 1.3) through placement in `build/compact/flow` |
| `make compact-route` | the closed compact outline to GDS, with its timing and clock reports |
| `make compact-eco` | its Vt recovery in `build/compact/eco`, with timing before and after |
| `make compact-closed-checks` | scan shift, reset, Vt, floorplan (65% within 1%) and clock checks on the closed compact outline |
| `make compact-eco-checks` | the same checks on its Vt recovery, and the release 1.3 hand-off views in `build/compact/eco/views` |
| `make compact-groups`, `compact-regions`, `compact-congestion`, `compact-port-clock` | setup by path group, cell area by region, the congestion map and the clock arrival at the port registers |
| `make spare-route`, `spare-eco`, `spare-metal` | release 1.4's closed base, base and metal revision in `build/spare` |
| `make spare-closed-checks`, `spare-eco-checks` | the release 1.3 own checks and the spare check on the closed base and the base, and the base's views, footprint and LEF comparison with release 1.3 |
| `make spare-metal-checks` | equivalence, function checks, planted faults, spare check with the spares in use, own checks and views of the metal revision |
| `make spare-metal-trial`, `spare-metal-stage`, `spare-maps` | the one-lane trial, the slack of the candidate stages, and the spare maps |
| `make lp-route`, `lp-eco` | release 1.5's closed layout and its Vt recovery in `build/lp` |
| `make lp-closed-checks`, `lp-eco-checks` | the release 1.4 own checks and the spare check on both release 1.5 layouts, and the Vt recovery's views, footprint and LEF comparison with release 1.3 |
| `make lp-equivalence`, `lp-function`, `lp-gating-check`, `test-lp-gating-check`, `test-lp-gating-check-netlist` | equivalence of the placed netlist with the four times patched RTL, `bf16_zero` on the RTL and both netlists, the gating check and its bad cases on the RTL and the netlist |
| `make lp-macro-pins`, `lp-pictures` | SRAM clock arrival and SRAM path slack on both layouts and release 1.4's base, and the pictures |
| `make lp-tile-sweep`, `lp-tile-sweep-netlist`, `test-lp-tile-sweep` | back-to-back tiles of every size from 3 to 128 rows at two and three passes, which must not stall, on the RTL and the Vt recovery's netlist, and on the RTL without the drain change, which must stall at 3 and 4 rows |
| `make lp-sram-margins`, `test-lp-sram-margins` | the worst slack of each SRAM path class on both layouts against release 1.4's base, and its planted cases |
| `make released-reference-check` | the released layouts (1.0 to 1.4) against `released/layouts.txt`, with its moved-pin case in `test-released-reference-check` |
| `make signoff` | the thirteen whole sign-off runs (closed design, releases 1.0 and 1.1, the 950 MHz grade and release 1.2, the compact outline and release 1.3, release 1.4's closed base, base and metal revision, release 1.5's closed layout and Vt recovery, the latter also at 3 mW per SRAM) in two streams, each followed by the own checks, then the released-layout reference check |
| `make profile` | hold cells by cause, slack histograms and Vt mix of a routed layout |
| `make model-check` | reference model against `tests/cases` |
| `make vectors` | regenerates `tests/cases` from `tests/gen_vectors.py` |
