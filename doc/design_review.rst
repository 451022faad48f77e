Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below was worked through as a concrete case, the plan was fixed, and the last column names the testbench
run (by its plusargs) or the layout run that covers it.

==== ======== ============================================================ ============================================================ ==========================
Id   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ==========================
DR1  serious  Back-to-back two-pass tiles of 128 rows: the next tile on    Each buffer has a tile copy and a drain copy of the          ``+test=config``,
              buffer 0 opens while buffer 0 still drains its previous      configuration. The drain copy is loaded at drain start,      ``+test=workload``
              tile. With one snapshot per buffer the last rows drain with  results carry their configuration through the lanes, and a
              the new tile's scales, or the array stalls at every tile     TILE_OPEN may take a buffer whose drain has started.
              boundary.
DR2  serious  A configuration packet sent right after a waiting TILE_OPEN  One-packet skid register. Packets behind a waiting TILE_OPEN  ``+test=config``
              writes the staging copy before the TILE_OPEN snapshots it.   stay undecoded until it is taken, and ``cmd_ready`` falls.
DR3  serious  ``drain_ready`` registered at its pin sends each beat twice  ``drain_ready`` drives the output register load and the       ``+test=backpressure``
              or halves the drain rate (511 cycles a buffer).              queue pop directly (671 ps).
DR4  serious  Handshake registers released by the raw reset accept a       Handshake outputs stay idle while ``rst_n``, its pin         ``+test=reset``
              packet two cycles before the control logic leaves reset; a   register or the second reset stage is low.
              lost TILE_OPEN keeps ``arr_stall`` high for good.
DR5  serious  An output queue only as deep as the lanes delivers four      Queue sized to the loop from read issue to credit return.    ``+test=workload``
              beats every six cycles, so a buffer takes about 382 cycles                                                                (``drain_cycles``),
              and the drain falls behind each tile.                                                                                     ``+test=backpressure``
DR6  serious  A held row of address X leaves the queue late, and the       ``arr_stall`` stays high until the last held row is          ``+test=skid``
              array's next X (legal spacing 3) reaches S1 two cycles       admitted, so any later row is admitted at least three
              later; one add is lost.                                      cycles after every held row.
DR7  minor    Two-pass tiles of three rows meet interlocks 2 and 3 at some Releases 1.0 to 1.4 keep the interlocks and the drain start  ``+test=small``,
              tile boundaries for a cycle, although the row's write would  and miss the throughput target at 3 and 4 rows (plan, Small  ``make lp-tile-sweep``
              land after the drain's read.                                 tiles). Release 1.5 starts the drain after the tile closes
                                                                           and reads each row once its last write has landed, so no
                                                                           legal size stalls.
DR8  minor    An FP32 overwrite of -0.0 went through the adder and was     The delivered word travels beside the adder and is           ``+test=corners``
              stored as +0.0, and a subnormal was flushed.                 selected at R's input for an overwrite.
DR9  minor    3 mW per SRAM entered as extra macro power is added to the   No extra macro power is entered. The drop is judged at the   sign-off ``ir`` item
              Liberty's own 4.7 mW, judging the drop at 7.7 mW a macro.    Liberty's 4.7 mW, and the straps are sized for it.           (first routed run)
==== ======== ============================================================ ============================================================ ==========================

Cases that held for the plan: forwarding at spacings 3, 4, 5 and 6, with the read and write of one address at spacing 5
never selected; a tile switch with rows of both buffers in flight, kept apart by the buffer bit; the hold storage under
the one-cycle stall latency; long drain back-pressure without deadlock; the outline (171 x 85.5 um core at 53%), pin
counts on every edge, the command and drain port budgets, the SRAM read path, and the FP32 stage depth against the
period.

A second review of the plan and the requirements, again by reading alone, gave three more cases. Each is now settled
in the interface specification and covered by a testbench run.

==== ======== ============================================================ ============================================================ ==========================
Id   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ==========================
R1   serious  A TILE_OPEN waits and ``cmd_ready`` falls. The sequencer     A packet transfers only when ``cmd_valid`` and ``cmd_ready``  ``+test=config``
              holds the next packet (valid high, ready low). A slice that   are both high. The skid register holds only the packet that
              takes one more packet after the fall takes it twice and       transferred in the last cycle before ``cmd_ready`` fell.
              opens one tile too many.
R2   serious  The configuration has an output type apart from the format,  The output type follows the format: INT32 tiles drain as     ``+test=config``,
              but the lanes define only INT32 to INT8 and FP32 to BF16, so  INT8 and FP32 tiles as BF16. No packet carries an output     ``+test=corners``
              INT32 with a BF16 output would leave as a saturated INT8.     type, so no undefined combination exists.
R3   serious  Three one-pass tiles of three rows on buffers 0, 1, 0: the   Each word takes its configuration from the drain copy as it  ``+test=config``
              third tile's drain start rewrites buffer 0's drain copy      enters its lane and carries it through all four stages.
              while the first tile's last beat is still in a lane.
==== ======== ============================================================ ============================================================ ==========================

Release 1.1: INT8 range ECO
---------------------------

The plan for the INT8 range ECO (architecture, section Release 1.1) was worked through in the same way before the
ECO was written. The last column names the make target, testbench run or sign-off check that covers each finding,
and the run record of the ECO (r15) gives their results.

==== ======== ============================================================ ============================================================ ============================
Id   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ============================
E1   serious  Release 1.0 ignores SET_MODE bit 2, and its own testbench    The interface specification and the integration notes say    ``make eco-int8-function``
              fills ignored bits at random, so about half of its tiles     that bit 2 now has a meaning and must be written 0 to keep   (1.0 testbench with bit 2
              drain -128 as ``0xFF81`` on the 1.1 RTL, with no error.      1.0's results, and that unlisted bits and reserved opcodes   cleared, on the patched
                                                                           must be written 0 from 1.1 on. The 1.1 testbench drives bit  RTL), sign-off bench and
                                                                           2 explicitly and keeps the other ignored bits random.        gatesim (1.1 testbench on
                                                                                                                                        the patched RTL and the ECO
                                                                                                                                        netlist)
E2   serious  Stitching the 17 new flops into the nearest chains leaves    Each new flop goes into the released scan order inside its   Scan shift simulation and
              one chain at 889 flops and another at 877, which fails the   own clock gate's group, and the order is cut again into      floorplan check on the ECO
              scan shift check and the floorplan check, and links across   eight chains by the released rule (879 or 880 flops). Only   netlist
              clock gates bring back hold cells.                           the scan inputs at insertions and moved cut points, and the  (``make eco-int8-checks``),
                                                                           chain output gates, are reconnected, and each is listed      hold cells by cause in r15
                                                                           under ``except``.
E3   serious  Only result bit 0 changes (``0xFF80`` to ``0xFF81``), and    The change is written by hand at each lane's result          equivalence of ECO netlist
              copying that bit's fan-in cone would duplicate most of the   register: bit 0 takes the old input OR (range AND INT tile   (``make eco-int8``),
              requantizer on lanes that have 10 to 20 ps of setup slack.   AND low byte ``0x80``), five cells a lane, with the          sign-off equiv and the
                                                                           configuration flops and their select logic beside it.        ``cells_added`` goal, the
                                                                                                                                        planted wrong patch
                                                                                                                                        (``make eco-int8-fault``)
E4   minor    ``tests/model_check_tb.sv`` accepts five fields and calls    It joins the change set, and the vectors carry the range     ``make eco-int8-function``
              the INT8 routine with four arguments, so the model check     field.                                                       (model check of the
              fails on the patched copy.                                                                                                patched copy)
E5   minor    The router also moves neighbouring wires, so "only the       Only the changed nets are routed again, the other nets       Sign-off frozen check;
              changed nets are routed" cannot be shown without naming      that moved are counted by layer, and ``[frozen]`` names the  ``build/eco_int8/wires.txt``
              layers.                                                      layers that stayed unchanged.
E6   minor    New flop-to-flop paths (tile copy to drain copy, lane        Hold is repaired at FF on the new and reconnected nets       Sign-off hold at FF in both
              stages, new scan links) can cross clock gates and miss hold  only, with every other net and cell held.                    modes; ECO timing table
              at FF.
==== ======== ============================================================ ============================================================ ============================

Release 1.2: 950 MHz speed grade
--------------------------------

The plan for the 950 MHz grade (architecture, section Release 1.2) was worked through in the same way before the
grade was built. The grade needed no RTL change (run r17), so the findings about a fifth lane stage stand as reasoned
and have nothing to act on.

==== ======== ============================================================ ============================================================ ============================
Id   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ============================
G1   serious  The grid is reused while the current rises about 12% (the    The closed layout of r12 measured 0.66%, so about 0.75% was  Sign-off ``ir`` on both
              SRAM's Liberty power scales with the clock, SLVT adds        expected and the grid is kept. M5 and M6 straps could be     grade configurations at the
              leakage). A drop above 2.68% at 850 MHz would fail 3% at 950 added under unchanged M8 and M9 if the drop ever needed it.  grade's workload (r18, r19,
              MHz, and the plan gave no starting point. Refuted by                                                                      r21, r22: 0.74%)
              measurement.
G2   serious  With a fifth lane stage, a lookup of the shift or output     Every configuration field that a later lane stage uses       Not needed: no fifth stage
              type by buffer bit in stage 5 takes the next tile's value    travels with the word from lane entry, and a directed test   was added (r17, r18). The
              for buffer 0's last word when a 3-row tile on buffer 1       of 3-row tiles with different shifts on one buffer is added  locked testbench's small and
              drains in between.                                           outside the locked testbench.                                config runs pass on the
                                                                                                                                        grade (sign-off bench)
G3   minor    The old queue rule gives 8 entries at five stages, and a     One rule: read latency + lane stages + 3 slots plus the      ``bench_drain_cycles`` 256
              full buffer then takes about 288 cycles.                     output registers, 10 entries at four stages and 11 at five.  on both grade configurations
                                                                           The grade keeps four stages and 10 entries.
G4   minor    "About 350 ps of logic a stage" in the FP32 loop is wrong: a Each loop stage loses about 124 ps (118 ps of logic after    Placed and routed timing of
              stage has about 850 ps of logic at 1.052 ns, and 350 ps is   the derate), and X1's deficit must be found in X2 and X3 or  the X1 to X2 group: +45.9 ps
              the loop's total loss.                                       in faster cells. Synthesis at the new period found it in     placed (r17), +35.8 ps
                                                                           faster cells.                                                routed (r18), +34.7 ps (r21)
G5   minor    The inherited outline puts utilization above 53%, so a       The grade's floorplan check holds outline, ratio, pins,      Grade floorplan check (53.2%
              floorplan check that holds 53% fails. The command and drain  macros, layers and chains and reports the utilization. The   reported, r17); integration
              budgets were scaled from picoseconds, which takes 55 and 49  budgets are one rule (array 65%, command and drain at their  notes, section Release 1.2
              ps from the core's side.                                     850 MHz share, rounded up), and the integration notes state
                                                                           them as requirements on the core at 950 MHz.
==== ======== ============================================================ ============================================================ ============================

Release 1.3: compact outline
----------------------------

The plan for the compact outline (architecture, section Release 1.3) was worked through in the same way before the
derivative was built. No RTL change was needed (run r24), so the levers of H1 beyond placement were not used.

==== ======== ============================================================ ============================================================ ============================
Id   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ============================
H1   serious  The plan expected no RTL change on about 1% of margin: the   Placed timing by path group is read first, and the levers    Placed timing by group
              released layout signs off at +17.7 ps (r12), and the lanes'  are ordered: placement density and padding from the          (+75.5 ps, every group above
              product stage and the columns' X1 to X2 paths are the ones   congestion map, then synthesis at a tighter target period,   +60 ps, r24); sign-off setup
              that 67% density lengthens, while SLVT stays at most 28%     then an RTL patch under the 950 MHz section's rules. None    of the closed layout and of
              and the Vt recovery needs slack to reach 35% RVT.            was needed: the smaller die shortened more wire than the     the Vt recovery (r25, r26)
                                                                           density added.
H2   serious  Making the shared floorplan, pin and grid scripts serve a    A committed reference of the released layouts                ``make signoff``
              second outline could move a released pin by one M5 track,    (``released/layouts.txt``), written by                       (``released-reference-check``)
              and the 1.2 LEF comparison and the 1.1 frozen table compare  ``scripts/layout_reference.py`` before any shared script     and its moved-pin case
              against layouts rebuilt by the same scripts.                 changed, is compared with each rebuild in ``make signoff``.  (``test-released-reference-
                                                                           Shared scripts changed only behind settings that the         check``); r27
                                                                           released layouts do not set.
H3   minor    Upright macros fit in one row only, so four pairs fix each   Four upright pairs in one row. The cell area of r12 by       ``make compact-regions``;
              channel at about 17.6 um, and the named fallback, turned     region was measured: the channels fit at about 67%, the      congestion map and global
              macros, puts the macro's M4 supply stripes parallel to the   bands need about 80% of their rows. The first global route   route of r24
              M5 straps.                                                   was read before any change and routed, so no turned macro
                                                                           was tried.
H4   minor    The static drop rises with 24% more current per strap and    About 0.8% expected, far inside 3%, and the pitches are      Placed estimate 0.79% and
              rail segment.                                                kept.                                                        0.82% (r24); sign-off ``ir``
                                                                                                                                        0.70% on both configurations
                                                                                                                                        (r25, r26)
==== ======== ============================================================ ============================================================ ============================

Release 1.4: spare cells and a metal-only ECO
---------------------------------------------

The plan for spare cells and the first metal-only ECO (architecture, section Release 1.4) was worked through before
the spares were placed.

==== ======== ============================================================ ============================================================ ============================
Id   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ============================
J1   serious  The frozen table kept base_layers against the closed layout  The closed layout with spares is the closed base             Sign-off frozen on
              with spares, but the ECO starts from its Vt recovery, which  (acc_slice_compact_spare) and its Vt recovery is the base    acc_slice_compact_metal,
              swaps most cells to RVT, so base_layers would fail on every  (acc_slice_compact_spare_eco), the database for tape-out.    base_layers 0 changes (r32)
              swapped cell that the ECO never touched.                     The metal revision's frozen table starts from the base's
                                                                           DEF.
J2   serious  The changed stage was to be chosen on the closed layout's    The stage was chosen on the base's timing at SS and FF (make Stage slack before and after
              timing, but the Vt recovery spends the slack of such paths,  spare-metal-stage). The lanes' result registers keep 10.4 to (r31, r32); sign-off setup
              and the ECO cannot swap back. Clearing the sign of 0x8000    13.6 ps at SS and cannot take it; the drain output registers at SS and hold at FF on the
              needs a 15-bit zero test and one more gate, and every        keep 197 to 299 ps, so the change and the RTL patch go       metal revision
              compared bit gains a load.                                   there. One lane was tried first (r31); after the change the
                                                                           slowest lane keeps +70.7 ps.
J3   serious  Release 1.1's routing method held only V7 to M9: the router  The changed nets are routed in a scratch session from the    Sign-off frozen layers items
              moves neighbouring nets and clock trunks whatever their      patched DEF, with every other net made special and its wires on the metal revision;
              marking, and rerouting a touched net whole removes its       fixed, on M2 to M4. Nets that only gain a load keep their    wires.txt and splice.log of
              upper-layer segments.                                        wiring; where one climbs above M4, the layers up to its wire make spare-metal (r32)
                                                                           are blocked except around its own shapes, so it is not
                                                                           routed again whole. The result is spliced into the DEF, and
                                                                           the splice fails on new wiring outside M2 to M4. No other
                                                                           net moved, and V0, V4 to V9 and M5 to M9 are unchanged.
J4   serious  About 18 spares a region over 18 regions cannot repeat the   Each region is sized from the 1.1 change class               Spare check by region and
              1.1 change in metal, which needs five flops at command       (flow/spare/plan.txt): five flops and 40 gates at command    kind on the closed base and
              decode and three in each lane, each with a hold mux from     decode, three flops and 25 gates with two four-input NOR in  the base (r28, r29, r30)
              spare gates.                                                 each lane, one flop and 12 gates at the drain port, in each
                                                                           column's part of the north band and in each channel. 350
                                                                           cells and 38.9 um2 with the ties.
J5   minor    A spare scan flop has its scan input from the chain, its     Spare flops are checked as D tied, QN loading only the next  Spare check with its bad
              enable on scan_en, its clock from the tree and QN on the     scan input (through hold buffers at most), clock on the      inputs; Vt check (r29, r30)
              next scan input, so the rule of tied inputs and unloaded     ungated tree and LVT. They are held once the chains are cut
              outputs fails every correct spare flop. Repair could resize  again after the tree, and the Vt recovery keeps cells named
              it and the Vt swap make it RVT.                              spare_*.
==== ======== ============================================================ ============================================================ ============================

Release 1.5: power recovery
---------------------------

The plan for gating the SRAM clocks (architecture, section Release 1.5) was worked through before the layout was
built.

==== ======== ============================================================ ============================================================ ============================
Id   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ============================
K1   serious  The register banks' ICGx1 driving a 25 fF macro clock pin    The macro gates are ICGx8DC (26 ps of delay and 28 ps of     Sign-off clocks, hold at FF
              gives about 300 ps of slew and 140 ps of delay at SS, about  slew into 26 fF at TT) in a wrapper of their own. A clock    and setup at SS on both
              195 ps of slew at TT against sign-off's 60 ps clock-pin      hook of the release 1.5 build takes their clock pins off clk release 1.5 layouts; the
              limit, and the delay uses up the lead that covers the        before the tree and hangs each, straight or through a delay  arrival of each macro pin
              macros' input hold. The released hooks take off the tree     cell, on the tree net that gives its macro pin release 1.4's against the register mean
              only macro pins that sit on clk, so the tree builder would   lead (23 to 35 ps at SS routed), with the gate beside its    and the SRAM path margins
              balance the gates like registers, each macro pin would land  macro's pin. A root buffer keeps clk on one cell. Guard      (make lp-sram-margins, runs
              a gate delay after the mean, and hold at FF would fail on    bands in the flow and the Vt recovery hold release 1.4's     r34, r36 and r38)
              about 350 macro input nets.                                  SRAM path margins. No own check of clock-pin slew is added,
                                                                           because sign-off's clock check holds the slew at every clock
                                                                           pin.
K2   serious  Sign-off judges the static drop at the workload's power.     A third configuration, acc_slice_compact_lp_ir, signs off    Sign-off ir on
              With gating each macro draws about 2.1 mW, so the drop would the Vt-recovered layout with the compact limits and 0.9 mW   acc_slice_compact_lp_ir (run
              be judged at 70% of the specified 3 mW per SRAM. Entering    entered for each SRAM, so its drop is judged at about 3 mW   r36)
              the missing 0.9 mW in the main configurations would add 7.2  per SRAM. The two main configurations judge the power
              mW to power_mw too (DR9) and misstate the power against the  honestly. Its power_mw is marked as not the slice's power.
              40 mW goal.
==== ======== ============================================================ ============================================================ ============================
