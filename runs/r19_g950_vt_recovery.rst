r19: Vt recovery of the 950 MHz grade
=====================================

The grade's Vt recovery runs the 850 MHz method (``eco/vt_swap.tcl``, r13) on the closed grade of r18 (commit
``65a17bf``), through ``make g950-eco`` into ``build/g950/eco`` with the rule of commit ``b13006f``. Every LVT and SLVT cell outside the clock tree and
the clock gates is a candidate (32,537), registers included, and each swap must leave 10 ps of setup slack on every
pin of the cell at SS and an output slew under 300 ps. Only cell masters change, so sign-off's frozen check holds
ports, pins, pin order, outline, logic, placement, clock tree and every layer from V0 to V9 against the closed DEF.

The 850 MHz rule lets the closed design's worst path lose 1 ps through swapped neighbours, and the first run allowed
2 ps. Here that path (lane 3's sum stage, +10.4 ps) lost 3.3 ps although no cell on it or beside it was swapped, so
the first run stopped (loss in ps):

=====  =========================================  ===============  =============  ===============
Run    Rule                                       Cells swapped    Setup at SS    Leakage at TT
=====  =========================================  ===============  =============  ===============
1      registers swapped, worst path may lose 2   28,262           +7.1 ps        stopped
2      registers left at their Vt, 1 ps           21,715           +10.0 ps       -30.8%
3      registers swapped, 3.5 ps (this run)       28,262           +7.1 ps        -64.8%
=====  =========================================  ===============  =============  ===============

The loss is spread along the path's carry chain. Each full adder's output slew grew by 1 to 4 ps while its load stayed
the same, because the timer carries the worst slew of all a cell's inputs to its output, and the side inputs of those
adders come from cells whose own inputs were swapped two cells away. The take-back rule reverts only cells that share
a net with the path. With every register left at its Vt the loss fell to 0.4 ps, but the leakage saved halved, since
the registers carry about half of it. We kept the registers in and allowed 3.5 ps, which leaves +7.1 ps on our
extraction and +10.6 ps at sign-off. Setting the rules on make's command line now also rewrites a settings file that
the swap step depends on, so a change of rule chooses the swaps again.

==========================  =======================
Change                      Cells
==========================  =======================
LVT to RVT                  27,248 (6,650 registers)
SLVT to RVT                 704
SLVT to LVT                 310
Added, removed or moved     0
Nets rerouted               0
==========================  =======================

Vt mix, leakage and power
-------------------------

=================================================  ===============  ===============
Figure                                             Closed (r18)     ECO (r19)
=================================================  ===============  ===============
LVT                                                31,052 (93.6%)   4,114 (12.4%)
SLVT                                               2,125 (6.4%)     1,111 (3.3%)
RVT                                                0                27,952 (84.3%)
Cell leakage at TT, state-independent (ECO)        52.2 uW          18.4 uW
Cell leakage at SS, state-independent (ECO)        448.1 uW         154.2 uW
Cell leakage at TT on the workload (sign-off)      53.3 uW          18.9 uW
Power at TT on the workload (sign-off)             58.98 mW         58.23 mW
Static IR drop (sign-off, VSS)                     0.736%           0.736%
=================================================  ===============  ===============

The workload leakage takes the SRAMs' 1.031 mW off sign-off's figures (1.084 and 1.050 mW). The SRAMs draw
42.05 mW of the total at 950 MHz, against 37.7 mW at 850 MHz, and every SRAM figure rests on their typical-only view.
The RVT floor of 35% is met by 49 points and the SLVT ceiling of the closed grade (28%) by 21.6.

.. image:: ../doc/g950_vt_closed.png

.. image:: ../doc/g950_vt_eco.png

Timing
------

From the ECO's sessions on the flow's extraction (``build/g950/eco/timing.txt``):

======  =====  ==============  ==============  ============
Corner  Mode   Setup WNS (ps)  Hold WNS (ps)   Slew or cap
               before / after  before / after  violations
======  =====  ==============  ==============  ============
SS      func   10.4 / 7.1      27.3 / 27.2     0 / 0
SS      shift  5,434 / 5,433   27.3 / 27.2     0 / 0
TT      func   109.9 / 106.9   14.6 / 15.9     0 / 0
TT      shift  5,608 / 5,608   14.6 / 15.9     0 / 0
FF      func   160.7 / 158.8   7.1 / 10.2      0 / 0
FF      shift  5,699 / 5,698   7.1 / 10.2      0 / 0
======  =====  ==============  ==============  ============

Setup slack of the 14,885 timed endpoints at SS in functional mode (``make g950-profile``, 10 ps bins summed):

=================  ===========  ===========
Slack (ps)         Closed       ECO
=================  ===========  ===========
0 to 20            25           503
20 to 50           61           298
50 to 100          335          343
100 to 200         517          384
200 to 500         1,544        1,862
500 and more       12,403       11,495
=================  ===========  ===========

As at 850 MHz, the recovery builds a wall of near-critical endpoints: 503 now lie within 20 ps of the period, against
25 before, so the grade has little room for a later ECO without giving some of the leakage back.

Sign-off
--------

``signoff run signoff/acc_slice_950_eco.toml --record``:

.. code-block:: text

   slack setup/func/SS 0.010595 ns (at least 0), arr_data[160] to u_input.port_data[160]$_DFF_P_/D
   slack output_setup/func/SS 0.015369 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   slack hold/func/FF 0.009699 ns (at least 0), g_lane[2].u_lane.product_low[8]$_DFF_P_/QN to ..product_high[30]$_DFF_P_/SI
   frozen ports, pins, pin_order, outline, logic, placement, clock_tree: 0 changes; layer/V0 to layer/V9: 0 changes
   ir drop/VDD 0.71671 % (at most 3), ir drop/VSS 0.73557 % (at most 3)
   power total 58.23 mW on the run test=workload, mode func, corner TT
   mutants all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
   SIGNOFF PASS acc_slice_950_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks and views (``make g950-eco-checks``): scan shift on all eight chains, the four-state reset check, the Vt
check (84.3% RVT against the floor of 35%, 3.3% SLVT), the floorplan check (53.2% reported) and the views check all
pass, with their bad cases caught, and every stand-alone SDC view matches the constraints' slacks exactly. The
abstract compared with release 1.1's (``make g950-lef-compare``) has the same size, pins and pin shapes, supply pins
and layers, and the moved-pin case is caught, but the obstructions differ within 1 um of the edge:

.. code-block:: text

   FAIL obs M3: reference RECT 0.036 3.145 0.054 3.839, candidate RECT 0.036 3.307 0.054 4.109, 205 more differing shapes
   FAIL obs M4: reference RECT 17.989 0.048 19.433 79.848, candidate RECT 17.989 0.288 18.469 79.848, 105 more differing shapes
   LEF COMPARE FAIL

Rasterized at 10 nm, the obstructions of the two abstracts cover the block's interior alike on M2 to M7 and differ
only in the 1 um band at the edge, where each layout keeps its own wiring to the pins. There 46 um2 of the grade's
wiring (30 um2 of it on M3, 12 um2 on M4) lies outside release 1.1's obstructions, so the grade is not a drop-in for
a core that routes in that band against 1.1's abstract. The abstract keeps real wiring near the edge
(``-edge_detail 1``), and a layout routed again cannot reproduce another's pin access wire for wire.

One way to a drop-in without touching release 1.1 was tried in a scratch build that is not part of the flow: routing
blockages over the 1 um band on every layer that no pin of that edge uses (M2, M3, M4 and M6 on the north and south
edges, M2, M3, M5 and M7 on the west and east edges), added before global routing. The grade then met +10.7 ps, but
detailed routing left 41 violations (39 shorts of pin vias on V5 and M6 with the blockages beside the north and south
pins, 2 cut spacing). The abstract carries such blockages as obstructions of their own, so they must be taken out
before it is written. With them taken out, the grade's wiring outside release 1.1's obstructions fell from 46 um2 to
2.6 um2 (0.9 um2 on M6, 1.8 um2 on M7, none on M2 to M5). A band keep-out shaped around the pins' vias could thus
bring the grade's wiring inside release 1.1's obstructions, and the grade could then hand off release 1.1's abstract
itself, with a check that its wiring lies inside it. Two more scratch runs went that way. Leaving M6 free on the
north and south edges removed the violations (0, +10.5 ps) but put 37 um2 of M6 and 3.2 um2 of M5 outside release
1.1's obstructions. A keep-out of the whole band except release 1.1's own obstructions and pin shapes (with 0.2 um
around each pin on the layers above and below) stopped global routing, because ``clk`` on M6 was left without an
access point: where release 1.1's band shapes are single wires, the grade's router cannot follow them with its
spacing to the keep-out on both sides. This stays open. The other way, an abstract whose edge band is
closed alike for every grade, changes the release 1.1 view, which the chip team must agree to.
