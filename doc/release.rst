Accumulator memory slice: releases
==================================

Release 1.5
-----------

Release 1.5 gates each SRAM clock pin by its port's own enable, to bring the slice under the next chip's budget of
40 mW at TT on the sustained workload. It is a new all-layer base of the compact slice for the next tape-out, built
from release 1.4's base sources and settings, with release 1.4's metal revision function (every BF16 zero drains as
``+0``) in its RTL. It is a drop-in for releases 1.3 and 1.4: same outline, pins, abstract, budgets and scan ports.
Nothing of the gating can be seen at the ports (interface specification, section SRAM clocks). Its drain starts in
the cycle after its tile closes and reads each row once the row's last write has landed, so back-to-back tiles of
every size from 3 rows run unstalled at two or more passes, as the requirements ask (interface specification, section
Tiles and buffers; plan, section Small tiles). Releases 1.0 to 1.4 rebuild unchanged, which ``make signoff`` checks
against ``released/layouts.txt``, now with release 1.4's three DEFs and its LEF in it.

Releases 1.0 to 1.4 miss that throughput target and keep their RTL: with back-to-back two-pass tiles of 3 rows
``arr_stall`` is high for 4 cycles at every second tile boundary, and with 4 rows for 3 cycles, 21 stall cycles in the
testbench's small-tile run, against the limit of 0. Their ten configurations list the goal in ``tb/pending`` and give
``SIGNOFF OPEN``.

==============================  ==========================================================================
Item                            Where
==============================  ==========================================================================
RTL change                      ``eco/sram_clock_gate.patch``, applied after ``eco/int8_range.patch`` and
                                ``eco/bf16_zero.patch`` to a copy in ``build/lp/src``, then
                                ``eco/drain_row_wait.patch`` (the drain's start and per-row read wait)
Layout settings and hooks       ``flow/lp/`` (the SRAM clock gates set aside before the tree and hung
                                beside their macros after it, a root buffer on ``clk``, guard bands at
                                the SRAM pins), on top of release 1.4's spare settings
Build                           ``make lp-route`` (closed layout) and ``make lp-eco`` (Vt recovery, the
                                tape-out base) into ``build/lp``, targets in ``lp/lp.mk``
Hand-off views                  ``make lp-eco-checks`` into ``build/lp/eco/views``
Gating check                    ``make lp-gating-check`` and ``test-lp-gating-check`` (``lp/gating.mk``,
                                benches in ``tests/gating``)
Tile sweep                      ``make lp-tile-sweep``, ``lp-tile-sweep-netlist`` and ``test-lp-tile-sweep``
                                (``tests/throughput``)
Sign-off configurations         ``signoff/acc_slice_compact_lp.toml``, ``_lp_eco.toml`` and ``_lp_ir.toml``,
                                with ``design_lp.json`` and ``signoff/acc_slice_compact_lp.limits.toml``
==============================  ==========================================================================

Power at TT on the workload falls from 52.14 mW (release 1.4's base, run r30) to 31.14 mW on the Vt recovery, and
the SRAMs from 37.73 to 16.41 mW (run r41). The closed layout meets +30.7 ps of setup at SS and +5.6 ps of hold at FF
at sign-off, and the Vt recovery +12.9 and +5.5 ps with 82.0% RVT, with the static drop judged at 3 mW per SRAM in
``acc_slice_compact_lp_ir``. The macro pins lead the register mean by 26 to 37 ps at SS (24 to 35 ps in release 1.4),
and every SRAM path class keeps at least release 1.4's margin on both layouts. The Vt recovery has a hold guard at FF,
which takes back any swap that leaves a hold path below the closed layout's worst hold (one register in run r41). The gating check holds every SRAM clock
pin and every register-bank clock gate to pulse only in an enabled cycle, on the RTL and on the Vt recovery's netlist.

``signoff run --release`` gave ``SIGNOFF PASS`` on all three configurations of the new layout (run r41), and the ten
configurations of releases 1.0 to 1.4 give ``SIGNOFF OPEN``, with the small-tile goal as their one open item.
``make signoff`` from a clean checkout rebuilt all twelve layouts, gave those thirteen verdicts, passed every own
check of releases 1.0 to 1.5 and the released-layout reference check, and exited 0 (run r41).

Open in release 1.5: ``tb/pending`` holds one row for it. Sign-off's mutant that holds one register-bank gate's test enable
high survives the locked testbench, since it changes only power. The gating check kills it, and kills the unreset
valid bit too, though only as an unknown in its four-state reset run.

The slow view's minimum period equals the routed one (1166.5 against 1166.7 ps), through the root buffer on the
clock port. The SRAM path margins are kept by the pin aim, guard bands in the flow and the Vt recovery, and read data
paths kept at their Vt, and ``make lp-sram-margins`` checks them on both layouts. The gating check has a scan run in
which every SRAM clock pin and every register-bank gate must pulse in each of 885 cycles with ``scan_en`` high, and
read gates with their test enable tied low fail it, in the RTL and in a copy of the netlist. The tile sweep
(``make lp-tile-sweep``) finds no stall at any size from 3 to 128 rows at two and three passes, on the RTL and the Vt
recovery's netlist, and fails on the RTL without the drain change at 3 and 4 rows.

Known and left: the power and the saving rest on the SRAM's typical-only Liberty, and a compiled SRAM saves part of its
clock power inside the macro, so the gain on silicon would be smaller. A drain can pause once, for up to three
cycles, when row 1 or 2 is among the last three rows of its tile, and the tile sweep holds ``drain_ready`` high,
sends no configuration packet between tiles and drains INT32 tiles only. The gating check runs without delays, and its
scan run shifts zeros in one long shift with no capture cycles. The Vt recovery keeps the scan enable tree and the read data paths at their Vt in release 1.5 only,
so the released recoveries are unchanged. The guard bands act only in the flow and the Vt recovery, and the SRAM path
margins are checked on the routed layouts (``make lp-sram-margins``). As in release 1.4, DRC is sampled.

Release 1.4
-----------

Release 1.4 gives release 1.3 spare cells before its tape-out, and proves them with a first metal-only ECO. The
base, release 1.3 with 350 spares and its own Vt recovery, is the tape-out database and a drop-in for release 1.3:
same RTL, outline, pins, abstract, budgets and scan ports. The metal revision is the base with one function change
made in metal only: every BF16 zero drains as ``+0`` (interface specification, section BF16 zeros). Releases 1.0 to
1.3 rebuild unchanged, which ``make signoff`` checks against ``released/layouts.txt``, now with release 1.3's DEFs and
LEF in it.

==============================  ==========================================================================
Item                            Where
==============================  ==========================================================================
Spare plan and layout settings  ``flow/spare/`` (plan, creation after global placement, flop hold after the
                                tree), on top of the compact outline's settings
Function change                 ``eco/bf16_zero.patch``, applied after ``eco/int8_range.patch`` to a copy
                                (RTL, reference model, vectors and the directed test ``bf16_zero``)
Metal-only ECO                  ``eco/metal_edits.tcl``, ``metal_eco.tcl``, ``metal_route.tcl``,
                                ``def_splice.py`` and ``metal_final.tcl``, run by ``spare/metal.mk``
Build                           ``make spare-route`` (closed base), ``make spare-eco`` (base) and
                                ``make spare-metal`` (metal revision) into ``build/spare``
Hand-off views                  ``make spare-eco-checks`` into ``build/spare/eco/views`` (base) and
                                ``make spare-metal-checks`` into ``build/spare/metal/views`` (metal revision)
Sign-off configurations         ``signoff/acc_slice_compact_spare.toml``, ``_spare_eco.toml`` and
                                ``_metal.toml``, with ``design_spare.json``, ``design_metal.json`` and
                                ``signoff/acc_slice_compact.limits.toml``
==============================  ==========================================================================

The 350 spares (30 flops, 296 gates and 24 ties, 38.9 um2) are sized by region from the class of the release 1.1
change and placed by query (run r28). The closed base meets +13.0 ps of setup and +3.5 ps of hold at sign-off (run
r29), and the base +13.1 and +8.8 ps with 88.4% RVT (run r30). The metal revision rewires 40 spares, ten in each
lane, at the drain output registers, where the base keeps 197 to 299 ps of setup at SS; the lanes' result registers,
with 10 to 14 ps, could not take the four-level zero test (runs r31, r32). No cell is added, removed, moved, resized
or swapped, and only the masks of M1 to M4 and V1 to V3 change.

``signoff run --release`` gave ``SIGNOFF PASS`` on all three configurations, and ``make signoff`` from a clean checkout
rebuilt all ten layouts exactly, passed all ten configurations and every own check, the released-layout reference
check included, and exited 0 (run r33).

Open in release 1.4: no check fails. Known and left:

- The edge keep-outs that hold the base inside release 1.3's abstract cost the ``arr_stall`` output 25 ps of setup
  (+13.0 ps at sign-off of the closed base, +38.0 ps without them).
- The scratch routing of the metal revision reports about 35,000 violations, all between its temporary blockages on
  V4 to M6 and the fixed wires of other nets and none on a changed net; sign-off's DRC of the result is clean.
- The directed test ``bf16_zero`` runs as an extra bench, because the sign-off bench holds twelve runs at most, so
  sign-off's gate simulation and release bars do not count it. The project runs it on the RTL and on the metal
  revision's netlist.
- The spare flops and their hold muxes are planned for a change of the 1.1 class, but no change has used a spare flop
  yet.
- As in release 1.3: ``arr_stall`` carries hold delay for the shift-mode limit (integration notes, section Outputs
  during scan shift), the bands run near 80% of their rows, DRC is sampled, and the SRAM figures rest on the SRAM's
  typical-only view.

Release 1.3
-----------

Release 1.3 is a derivative for the next chip's core: release 1.1's function at 850 MHz in a compact outline of
144.18 x 72.09 um (10,394 um2, 18.6% less area), closed and then Vt-recovered. The RTL is the released RTL with
``eco/int8_range.patch``, and nothing differs at the ports, in the packets, the latencies, the budgets or the
throughput. It is not a drop-in for release 1.1, because its outline, pin positions and abstract are new
(integration notes, section Release 1.3). Releases 1.0, 1.1 and 1.2 rebuild unchanged, which ``make signoff``
checks against a committed reference of their layouts (``released/layouts.txt``).

==============================  ==========================================================================
Item                            Where
==============================  ==========================================================================
Layout settings and hooks       ``flow/compact/``, on top of the 850 MHz settings and the 950 MHz grade's
                                hold hooks
Build                           ``make compact-route`` (closed) and ``make compact-eco`` (Vt recovery) into
                                ``build/compact``, targets in ``compact/compact.mk``
Hand-off views                  built by ``make compact-eco-checks`` into ``build/compact/eco/views``: GDS,
                                LEF, netlist, SPEF, Liberty at SS, TT and FF, stand-alone SDC of both modes
                                at each corner
Sign-off configurations         ``signoff/acc_slice_compact.toml`` (closed) and
                                ``signoff/acc_slice_compact_eco.toml`` (Vt recovery), with
                                ``design_compact.json`` and ``signoff/acc_slice_compact.limits.toml``
==============================  ==========================================================================

The outline is 259 rows of 2,590 sites, 65.5% starting utilization of the synthesized cells and macros. No RTL
change, density change or tighter synthesis target was needed: the first layout met +34.4 ps at sign-off (run r24).
The released layout's tree would have reached the port registers later than in release 1.1, so the derivative
clocks them one tree level early (run r25). The closed layout meets +22.4 ps of setup at SS and +7.0 ps of hold at FF
at sign-off, with 3.2% SLVT and a static drop of 0.70%. Its Vt recovery swaps 28,403 cells, reaches 87.3% RVT and
cuts cell leakage at TT from 44.3 to 14.5 uW, with setup (+13.1 ps) and hold (+10.8 ps) met in every mode at every
corner (run r26). Power at TT on the workload is 52.2 mW.

``signoff run --release`` gave ``SIGNOFF PASS`` on both compact configurations, and ``make signoff`` from a clean
checkout rebuilt all seven layouts, passed all seven configurations and every own check, the released-layout
reference check included, and exited 0 (run r27).

Open in release 1.3: no check fails. Known and left:

- The output registers launch about 35 ps before the mean clock arrival, so they carry hold delay for the shift-mode
  budget, and ``arr_stall``'s clock to output at SS is 345 ps against 298 ps in release 1.1.
- After the Vt recovery 386 endpoints lie within 20 ps of the period at SS.
- The bands between the macros and the die edge hold cells at about 80% of their rows, since the macros' row halos
  take about 1,000 um2 of the core.
- The congestion map counts guide boxes, not the router's own gcell figures, and reads high on M3 and M4.
- DRC is sampled, and the SRAM figures rest on the SRAM's typical-only view, as in release 1.1.


Release 1.2
-----------

Release 1.2 is the 950 MHz grade of release 1.1 for the core's faster bin: the same RTL (the released RTL with
``eco/int8_range.patch``), closed at 1.052 ns in the release 1.1 footprint and then Vt-recovered. Nothing differs at
the ports, in the packets, the latencies or the throughput. The port budgets scale with the period (integration
notes, section Release 1.2). Release 1.1 stays the hand-off for the 850 MHz bin, and its layouts rebuild unchanged.

==============================  ==========================================================================
Item                            Where
==============================  ==========================================================================
Constraints                     ``constraints/func_950.sdc`` (functional mode at 1.052 ns),
                                ``constraints/shift.sdc`` (shift mode, as at 850 MHz)
Layout settings and hooks       ``flow/g950/``, on top of the 850 MHz settings
Build                           ``make g950-route`` (closed grade) and ``make g950-eco`` (Vt recovery) into
                                ``build/g950``, targets in ``g950/grade.mk``
Hand-off views                  built by ``make g950-eco-checks`` into ``build/g950/eco/views``: GDS, LEF,
                                netlist, SPEF, Liberty at SS, TT and FF, stand-alone SDC of both modes at
                                each corner
Sign-off configurations         ``signoff/acc_slice_950.toml`` (closed) and ``signoff/acc_slice_950_eco.toml``
                                (Vt recovery), with ``design_950.json``
==============================  ==========================================================================

No RTL change was needed: synthesis at the new period met placement with +26.9 ps (run r17). The released grade is
routed inside release 1.1's footprint (run r21): it meets +15.3 ps of setup at SS and +6.9 ps of hold at FF at
sign-off with 6.4% SLVT. Its Vt recovery swaps 28,247 cells, reaches 84.3% RVT and cuts cell leakage at TT from 52.2
to 18.7 uW, with setup and hold met in every mode at every corner (run r22). The layout differs from 1.1's inside:
the flow holds ``scan_en`` at 0 and repairs shift-mode hold in passes of its own, and the ``arr_stall`` register is
clocked one tree level early. Runs r18 and r19 closed the same grade first, with wiring in the edge band outside
release 1.1's obstructions.

The abstract equals release 1.1's in size, pins and pin shapes, supply pins, layers and obstructions: it carries
release 1.1's obstructions, and the footprint check finds every metal shape of the grade's GDS inside them and the
pins (integration notes, section Release 1.2). The grade's router keeps out of the parts of the 1 um edge band that
release 1.1's abstract leaves free.

``signoff run --release`` gave ``SIGNOFF PASS`` on both grade configurations, and ``make signoff`` from a clean
checkout rebuilt all five layouts, passed all five configurations and every own check, the LEF comparison with
release 1.1 included, and exited 0 (run r23). The first layouts of the grade passed the same runs except the LEF
comparison (run r20).


Release 1.1
-----------

Release 1.1 adds SET_MODE bit 2, the symmetric INT8 range ``[-127, 127]``, as a functional ECO on the routed
database of release 1.0 (run r15). Nothing else changes at the ports, in the packet formats or in the latency.
Software written for 1.0 must write bit 2 as 0 to keep 1.0's results, and from 1.1 on every unlisted bit must be
written 0 and reserved opcodes must not be sent (interface specification, section Changes from release 1.0).

==============================  ==========================================================================
Item                            Where
==============================  ==========================================================================
RTL and test change             ``eco/int8_range.patch``, applied by make to a copy in ``build/eco_int8/src``
Netlist ECO                     ``eco/int8_eco.tcl`` with ``int8_edits.tcl``, built by ``make eco-int8``
                                into ``build/eco_int8`` from the release 1.0 database
Hand-off views                  built by ``make eco-int8-views`` into ``build/eco_int8/views``: GDS, LEF,
                                netlist, SPEF, Liberty at SS, TT and FF, stand-alone SDC of both modes at
                                each corner
Sign-off configuration          ``signoff/acc_slice_eco_int8.toml``, with ``design_int8.json``
==============================  ==========================================================================

The ECO adds 17 flops, 36 gates and 5 scan chain end buffers, removes 3 buffers of dropped scan links, reconnects 36
cells and swaps the Vt of 49 cells for setup. No cell of release 1.0 moved. Sign-off gives setup slack +12.8 ps at
SS and hold slack +6.3 ps at FF, as for 1.0, and 51.99 mW at TT on the sustained workload. The standard cells are
83.2% RVT and 4.8% SLVT. The equivalence check proves the ECO netlist equal to the patched RTL.

``signoff run --release`` gave ``SIGNOFF PASS`` on the INT8 configuration, and ``make signoff`` from a clean
checkout rebuilt the three layouts and passed all three configurations with every own check (run r16).

The SDC views now stand alone. They are written resolved for each mode at each corner, because the reference
register of the command, drain, reset and scan budgets is the one nearest the mean clock arrival, which differs by
corner. In shift mode, a timer must let a clock edge through a clock gate whose SE pin is held at 1, which the kit's
Liberty prevents in OpenSTA (integration notes, section Views).

Open in 1.1, in addition to the items of 1.0 below: the router moved 9 nets that the ECO did not change (on M1 to
M5), and the new nets use M6 and M7, so the ECO holds only V7 to M9 unchanged.

Release 1.0
-----------

Release 1.0 is the Vt recovery ECO of the closed ``acc_slice`` layout, with its hand-off views. Both the closed
design (run r12) and the ECO (run r13) pass sign-off with the targets of the specification unchanged, and ``make
signoff`` rebuilds and judges both from a clean checkout.

Contents
~~~~~~~~

==============================  ==========================================================================
Item                            Where
==============================  ==========================================================================
RTL, frozen at ``db4fad3``      ``rtl/`` (later commits changed simulation assertions only)
Constraints                     ``constraints/func.sdc`` (850 MHz) and ``constraints/shift.sdc`` (scan)
Closed design                   built by ``make route-views`` into ``build/flow``
Vt recovery ECO                 built by ``make eco`` into ``build/eco``, scripts in ``eco/``
Hand-off views                  built by ``make eco-views`` into ``build/eco/views``: GDS, LEF, netlist,
                                SPEF, Liberty at SS, TT and FF, SDC of both modes
Sign-off configurations         ``signoff/acc_slice.toml`` (closed) and ``signoff/acc_slice_eco.toml`` (ECO)
Integration notes               ``doc/integration.rst``
Run records                     ``runs/``
==============================  ==========================================================================

Measured at release
~~~~~~~~~~~~~~~~~~~

``signoff run --release`` gave ``SIGNOFF PASS`` on both configurations, and ``make signoff`` from a clean checkout
rebuilt and passed both with every own check (run r14).

The ECO's standard cells are 83.4% RVT and 4.7% SLVT. Setup slack at SS is +12.8 ps, hold slack at FF +6.3 ps,
static drop 0.66%, and cell leakage at TT on the sustained workload 20.6 uW, a third of the closed design's. The block
draws 52.1 mW at TT on that workload. DRC, the router and LVS are clean, and no cell or wire moved against the closed
design.

Estimates
~~~~~~~~~

Every SRAM figure is an estimate, because the kit's SRAM abstract has a typical view only: the SRAMs' power and
leakage (37.7 mW and 1.03 mW at TT), the timing of paths into and out of them (derated by 10% to allow for it), and
the static drop, which is judged at the SRAMs' Liberty power. Leakage at SS and FF comes from the libraries'
state-independent figures without a workload. The GDS holds empty SRAM cells, which the chip's own SRAM layout must
fill.

Open
~~~~

No check fails, so no pending list exists. These are known and left:

- The ECO leaves many near-critical paths: 6,036 cells have between 10 and 20 ps of setup slack at SS.
- Hold at FF on ``rst_n`` has +2.8 ps in the closed design and +6.3 ps in the ECO. The integration notes give what
  the core must hold.
- Sign-off runs the DRC deck on 36 of the die's 128 windows, and leaves 35,631 markers in 14 rules that stock blocks
  break too unjudged.
- Two mutant survivors cannot change any port value (``tb/README.rst``).
- The assertions' start after reset rests on simulators leaving ``bit`` variables at 0 from a random start.
