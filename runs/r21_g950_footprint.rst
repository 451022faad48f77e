r21 and r22: the 950 MHz grade routed inside release 1.1's footprint
=====================================================================

Runs r18 and r19 closed the grade, but its abstract's obstructions differed from release 1.1's within 1 um of the
die edge, so the LEF comparison with release 1.1 failed (r19). These two runs route the grade again, from commit
``0f4ce3b`` (``make g950-eco``, eight threads), so that its metal lies inside release 1.1's obstructions and pins,
and hand off release 1.1's obstructions. Run r21 is the closed grade, r22 its Vt recovery by the rule of r19.

Cause
-----

Release 1.1's abstract (``-edge_detail 1``) blocks M1 to M7 over the core. In the 1 um band along the die edge it
blocks only where release 1.1 has metal, merging nearby shapes, so that a top can reach the pins. The 46 um2 of r19
compared two such abstracts, merged shapes against merged shapes. A new check reads the layout itself: the footprint
check (``scripts/check_footprint.py``) takes every drawn and pin shape of a GDS on M1 to M9, flat, less release 1.1's
obstructions and pin shapes on the same layer, and fails on any remainder. On the GDS of r19 it found 2.8 um2 of the
grade's metal outside, in 179 pieces:

=====  =========================  ==========================
Layer  r19 outside (um2, pieces)  r21 and r22 outside
=====  =========================  ==========================
M2     0.087 (5)                  none
M3     1.776 (124)                none
M4     0.856 (42)                 none
M5     0.013 (4)                  none
M6     0.081 (4)                  none
M1     none                       none
M7     none                       none
M8     none                       none
M9     none                       none
=====  =========================  ==========================

The pieces that the check listed first lay on the west edge (M2, M3) and the south and north edges (M4, M5, M6).
On release 1.1's own GDS the same check passes, so release 1.1's abstract holds all of its own metal.

Change
------

Before global routing, the grade's hook (``flow/g950/pre_global_route.tcl``) adds keep-outs over the band on M2 to
M7, written by ``scripts/edge_keepout.py`` from release 1.1's abstract: the band less release 1.1's obstructions
grown by the layer's minimum spacing, and less its pins grown by 50 nm. Each keep-out carries the layer's minimum
width as its effective width, so the router keeps only the minimum spacing from it, and a wire that keeps that
spacing lies inside release 1.1's shapes. After detailed routing, ``flow/g950/post_detail_route.tcl`` removes every
keep-out again (it fails if one is missing), so none reaches the DEF or the abstract. The scratch trials of r19 used
plain blockages without an effective width, to which the router applies the spacing of wide metal (72 nm on M4 and
M5 against 24 nm). That probably left no room to follow release 1.1's single wires and shut ``clk`` in, but it was
not tried apart.

================  ==============  =====================================
Layer             Keep-outs       Band left to route (of 475.5 um2)
================  ==============  =====================================
M2                12              11.5 um2
M3                118             119.2 um2
M4                61              183.7 um2
M5                71              174.0 um2
M6                16              24.1 um2
M7                24              31.8 um2
================  ==============  =====================================

A first routing in a scratch build grew the pins by the minimum spacing only. Detailed routing then ended with 5
violations, each a pin against a keep-out (end-of-line keep-out of ``clk`` on M6 and of ``drain_data[47]`` and
``[48]`` on M5, corner spacing of ``cmd_data[21]`` on M5): a pin that ends at the die edge reaches 48 nm past its end
under the end-of-line rule of M5 and M6, and the router cannot move a pin. With 50 nm around each pin, detailed
routing ends with 0 violations. It also reports 46 violations between keep-outs and cells or supply straps (first:
metal spacing on M7), which it does not count; they go with the keep-outs.

The grade's hand-off abstract is then its own abstract (header and pins, written as ``acc_slice.routed.lef``) with
release 1.1's OBS block in place of its own (``scripts/footprint_lef.py``). The make rule writes it only after the
footprint check has passed on the views' GDS.

The floorplan stage ran again because the grade's settings file changed, and the routed DEF of this commit's flow
equals that of the scratch build byte for byte.

Routed result (r21)
-------------------

Global routing ended with 3 tracks of overflow on 2 gcell edges (6 on 6 in r18), detailed routing with 0
violations. The layout has 33,174 cells (5,147 um2, 93.6% LVT, 6.4% SLVT) and 3,281 hold cells, 3 fewer than r18.
On the flow's extraction setup is +10.2 ps at SS (r18 +10.4) and hold +7.4 ps at FF (+7.1).

Setup by group at SS (``make g950-groups``), against r18:

=======================  ============  ============
Group                    r18 (ps)      r21 (ps)
=======================  ============  ============
lane product stage       +29.7         +28.6
lane sum stage           +10.4         +10.2
column X2 (from X1)      +35.8         +34.7
array inputs             +11.3         +11.3
``arr_stall``            +18.8         +17.1
=======================  ============  ============

The clock's insertion at SS is 181.1 / 210.6 / 225.9 ps (min / mean / max), 1.4 to 1.6 ps more than in r18
(179.6 / 209.2 / 224.3 ps), and about 1 ps more at TT and FF. A shift that is alike at the earliest, mean and latest
register points to the root, where the clock enters on M6 at the west edge through the band; this was not traced. The ``arr_stall`` register is reached at 181.1 ps, still 25.5 ps before r12
(206.6 ps), and the array input registers at 210.1 / 214.4 / 218.0 ps, against 203.5 / 215.7 / 219.3 ps in r12: the
mean and the latest are earlier than in r12, the earliest 6.6 ps later (5.2 in r18), which asks that input for more
hold delay, not more setup. Skew at SS is 44.8 ps, as in r18.

Hold cells by cause at FF in functional mode (``make g950-profile``): 1,475 on array inputs, 1,515 on functional
paths, 149 on SRAM inputs, 88 on scan links (28.9 um of wire) and 54 on other inputs.

Vt recovery (r22)
-----------------

The rule of r19 (registers swapped, the closed grade's worst path may lose 3.5 ps) on the layout of r21: 28,247 of
32,534 candidates swapped, 4,216 refused and 71 taken back after the setup round. Only masters change.

==========================  =======================
Change                      Cells
==========================  =======================
LVT to RVT                  27,281 (6,615 flip-flops)
SLVT to RVT                 700
SLVT to LVT                 266
Added, removed or moved     0
Nets rerouted               0
==========================  =======================

=================================================  ===============  ===============
Figure                                             Closed (r21)     ECO (r22)
=================================================  ===============  ===============
LVT                                                31,049 (93.6%)   4,034 (12.2%)
SLVT                                               2,125 (6.4%)     1,159 (3.5%)
RVT                                                0                27,981 (84.3%)
Cell leakage at TT, state-independent (ECO)        52.2 uW          18.7 uW
Cell leakage at SS, state-independent (ECO)        448.1 uW         156.0 uW
Cell leakage at TT on the workload (sign-off)      53.3 uW          19.2 uW
Power at TT on the workload (sign-off)             58.98 mW         58.23 mW
Static IR drop (sign-off, VSS)                     0.736%           0.736%
=================================================  ===============  ===============

The workload leakage takes the SRAMs' 1.031 mW off sign-off's figures (1.084 and 1.050 mW).

From the ECO's sessions on the flow's extraction (``build/g950/eco/timing.txt``):

======  =====  ==============  ==============  ============
Corner  Mode   Setup WNS (ps)  Hold WNS (ps)   Slew or cap
               before / after  before / after  violations
======  =====  ==============  ==============  ============
SS      func   10.2 / 6.9      27.3 / 27.2     0 / 0
SS      shift  5,430 / 5,431   27.3 / 27.2     0 / 0
TT      func   108.6 / 105.7   14.4 / 15.8     0 / 0
TT      shift  5,608 / 5,607   14.4 / 15.8     0 / 0
FF      func   159.7 / 157.8   7.4 / 9.0       0 / 0
FF      shift  5,699 / 5,697   7.4 / 9.0       0 / 0
======  =====  ==============  ==============  ============

Setup slack of the 14,885 timed endpoints at SS in functional mode (``make g950-profile``, 10 ps bins summed):

=================  ===========  ===========
Slack (ps)         Closed       ECO
=================  ===========  ===========
0 to 20            26           514
20 to 50           62           280
50 to 100          334          346
100 to 200         518          396
200 to 500         1,544        1,837
500 and more       12,401       11,512
=================  ===========  ===========

Sign-off
--------

``signoff run signoff/acc_slice_950.toml -j 8 --record`` on r21:

.. code-block:: text

   slack setup/func/SS 0.015274 ns (at least 0), arr_data[239] to u_input.port_data[239]$_DFF_P_/D
   slack output_setup/func/SS 0.018694 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   slack hold/func/FF 0.006932 ns (at least 0), drain_word[1][38]$_DFF_P_/QN to drain_word[1][35]$_DFF_P_/SI
   routing rules 0 violations; shorts 0; opens 0 of 35655 signal nets
   ir drop/VDD 0.71729 % (at most 3), ir drop/VSS 0.736 % (at most 3)
   power total 58.98 mW on the run test=workload, mode func, corner TT
   mutants all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
   PASS  drc          3 of 3 items passed      (36 of 128 windows)
   SIGNOFF PASS acc_slice_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/acc_slice_950_eco.toml -j 8 --record`` on r22, frozen against the DEF of r21:

.. code-block:: text

   slack setup/func/SS 0.010987 ns (at least 0), arr_data[157] to u_input.port_data[157]$_DFF_P_/D
   slack output_setup/func/SS 0.013808 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   slack hold/func/FF 0.008898 ns (at least 0), u_input.port_data[219]$_DFF_P_/QN to u_input.port_data[217]$_DFF_P_/SI
   frozen ports, pins, pin_order, outline, logic, placement, clock_tree: 0 changes; layer/V0 to layer/V9: 0 changes
   ir drop/VDD 0.71671 % (at most 3), ir drop/VSS 0.73557 % (at most 3)
   power total 58.23 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS acc_slice_950_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote their rows of ``runs/signoff.csv`` (commit ``7153483``).

Own checks
----------

``make g950-closed-checks`` on r21 and ``make g950-eco-checks`` on r22: scan shift on all eight chains, the
four-state reset check, the Vt check (6.4% SLVT closed; 84.3% RVT and 3.5% SLVT after the ECO), the floorplan check
(53.2% reported), the clock check and the views check pass, each with its bad cases caught, and every stand-alone SDC
view matches the constraints' slacks. The footprint check passes on both GDS files:

.. code-block:: text

   PASS outline: layout (0,0;159.84,79.92) within reference size 159.84 x 79.92
   PASS M3: 258609 merged shapes, all inside
   PASS M4: 88540 merged shapes, all inside
   FOOTPRINT CHECK PASS

``make g950-lef-compare`` compares the hand-off abstract with release 1.1's and passes on every item; the planted
M3 wire (``tests/cases/footprint/outside_wire.txt``) and the moved pin are caught:

.. code-block:: text

   FAIL M3: 0.0180 um2 in 1 pieces outside: (159.3,40;159.318,41)
   Footprint check: planted wire caught
   FAIL pin shapes: drain_data[0] M5: reference RECT 18 0 18.024 0.084, candidate RECT 18.048 0 18.072 0.084, 0 more differing shapes
   LEF compare: moved pin caught
   PASS supply pin VDD: USE POWER, shapes match (14 on M9)
   PASS supply pin VSS: USE GROUND, shapes match (15 on M9)
   LEF COMPARE PASS

.. image:: ../doc/g950_routed.png

.. image:: ../doc/g950_vt_eco.png

What was not checked: the footprint check reads metal layers only; vias lie under metal on both their layers, and
release 1.1's abstract has no via obstructions. It reads the GDS, so the SRAMs' empty cells add nothing, and their
LEF obstructions are inside release 1.1's core obstruction. DRC ran on 36 of the 128 windows that sign-off draws, and
every SRAM figure rests on the SRAM's typical-only view.
