r32: the metal revision, BF16 zero as +0
========================================

Run r32 is the metal-only ECO on the base (run r30) on all four lanes, from commit ``5177c37``
(``make spare-metal``, eight threads, one minute for the whole stage), signed off with ``--record``. It makes every
BF16 zero drain as ``+0`` with ten of each lane's spares and nothing else.

.. image:: ../doc/metal_spares.png

The map shows the 40 spares in use in green, at the four lanes, beside the 310 that stay spare.

Edits and routing
-----------------

``eco/metal_edits.tcl`` connects, in each lane, two NOR4, three NOR2 and an inverter to the D nets of bits 14 to 0 of
the lane's field of ``drain_data``, a NAND4 and a NAND2 to their outputs, and an OAI22 and an inverter between the old
D net of bit 15 and its register (plan, section Release 1.4). 60 nets gain a load, 12 lose a pin (the four old sign
nets and the lanes' eight tie nets) and 40 are new. The scratch session held the other 35,285 nets as 619,508 fixed
shapes. Two of the 60 nets that keep their wiring climb to M5 and M6 on this base, so the router was allowed up to
M6, but V4 to M6 were blocked over the die except in 24 windows around those nets' own wires and vias (40
obstructions). The router's report of the scratch session lists 34,725 violations, all between those obstructions
and the fixed shapes of other nets on V4 to M6; none is on a changed net.

``eco/def_splice.py`` spliced the 112 nets into the patched DEF. Their new wiring lies on M2 to M4 only (411, 472 and
240 segments, and 350, 387 and 441 vias of V1 to V3), and every one of the 60 nets keeps its old wiring, where one M2
patch gave way to a new via. No other net's wiring moved (``build/spare/metal/wires.txt``). Attempts on the way:

============================================================  ==============================================
Routing of the changed nets                                   Result
============================================================  ==============================================
M2 to M4, kept nets with their wiring (first base)            one kept net with an M5 jog routed again whole:
                                                              its M5 wire and two V4 vias gone
Router allowed up to M5, nothing blocked                      160 new M5 segments
M5 blocked outside 0.2 um windows around kept wires           first base: V4 up unchanged. Base with
                                                              keep-outs: a new V4 via and M5 jog beside a
                                                              kept wire (the splice check failed)
V4 to M6 blocked, cut windows of 0.01 um                      two kept nets routed again whole
V4 to M6 blocked, cut windows of 0.06 um (this run)           every kept net kept, nothing above M4 new
============================================================  ==============================================

Masks. Sign-off's ``[frozen]`` table holds ``base_layers``, ports, pins, pin order, outline and clock tree, and the
layers V0, V4 to V9 and M5 to M9, with 0 changes each. A probe with M1, V1 and M2 added to that list found 93, 93 and
111 changes, the first at new VIA12 vias over cell pins, so the masks that change are M1 to M4 and V1 to V3: seven of
the 19 metal and via masks.

Timing of the changed stage
---------------------------

Worst slack at the D pins of each lane's field (``make spare-metal-stage`` and ``spare-metal-stage-after``):

======  ===================  ===================  ===================  ===================
Lane    Setup at SS before   Setup at SS after    Hold at FF before    Hold at FF after
======  ===================  ===================  ===================  ===================
0       +298.7               +157.8               +53.5                +60.0
1       +288.1               +140.5               +52.6                +58.7
2       +210.5               +70.7                +52.4                +56.9
3       +196.8               +85.3                +52.9                +58.1
======  ===================  ===================  ===================  ===================

The zero test costs 111 to 148 ps of setup, and the slowest lane keeps +70.7 ps. The lanes' result registers, the
stage before, keep 10.4 to 13.6 ps, which is why the change is not there. Over the whole layout the flow's timing
moved from +10.0 to +9.4 ps of setup at SS and kept hold, in both modes at every corner
(``build/spare/metal/timing.txt``).

Sign-off
--------

``signoff run signoff/acc_slice_compact_metal.toml --record``::

   output_setup/func/SS  0.013071 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   setup/func/SS         0.013398 ns (at least 0), arr_data[227] to u_input.port_data[227]$_DFF_P_/D
   hold/func/FF          0.008819 ns (at least 0), u_forward.x1_select[6]$_DFF_P_/QN to u_forward.s2_valid$_DFF_P_/SI
   equiv      7048 of 7048 registers' next states proved equal to the synthesised netlist
   frozen     18 of 18 items passed; goals cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0)
   coverage   100 % lines, 100 % branches; mutants 28 of 30, control 20 of 20
   SIGNOFF PASS acc_slice_compact_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst paths are the base's. ``files.synth`` is the synthesis of the twice-patched RTL, and the directed test
``bf16_zero`` runs as a bench of its own, since the bench already has twelve runs. The two surviving mutants are the
two of release 1.0 (testbench README).

Own checks (``make spare-metal-checks``): the equivalence check proves the ECO netlist equal to the twice-patched RTL. The directed
test passes on the twice-patched RTL and on the ECO netlist, and fails on the base's netlist
(``expected 0000, got 8000``, lane 0). The planted RTL faults (lane 3 left, and a zero test of bits 6 to 0 only) and
the planted ECO faults (lane 3 left, and the zero test without bits 14 to 7) fail it, and the equivalence check refutes both ECO
faults. Scan shift, the four-state reset, the Vt mix (88.4% RVT), the floorplan, the clock check and the views pass,
the spare check finds exactly the 40 spares of the change in use and holds the other 310, and the metal revision's
LEF equals the base's.

Release 1.3's testbench expects ``0x8000`` for the cases of the interface specification's section BF16 zeros, so on
the twice-patched RTL it fails the workload, random, corners, arith and range runs with ``expected 8000, got 0000``,
as the change requires. It is not run on the metal revision; the twice-patched testbench is.
