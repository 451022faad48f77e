r13: Vt recovery ECO
====================

The ECO starts from the closed design of r12 (commit ``934db2a``) and changes nothing but cell masters. It runs as a
stage of its own (``make eco``, scripts in ``eco/``) on the routed database, reads the closed design's extraction,
and writes its database, DEF, netlist, SPEF and GDS into ``build/eco/`` through the flow's own final report and GDS
steps. The closed design's RTL and scripts are untouched, so ``make`` rebuilds the start exactly.

The swap session loads SS alone, as sign-off times each corner. Every LVT and SLVT cell outside the clock tree and
the clock gates is a candidate (31,408), registers included. Walking them from the most slack to the least, each is
swapped to RVT and kept if every pin of the cell still has 10 ps of setup slack and its output slew stays under 300 ps.
An SLVT cell that cannot take RVT may take LVT. A swap can also slow a path it is not on, through a side load's input
capacitance, or through a side input's slew, which the analysis carries to the cell's output. Paths that fell below
the margin, or more than 1 ps below the closed design's worst slack, then lose the swaps of every cell that shares a
net with them (1,014 in two rounds). Timing before and after is read in each mode at SS, TT and FF, one corner a
session, and the stage fails if any slack is negative, any slew or capacitance limit is broken, or hold at FF falls.
A swap keeps the footprint, so no cell moved and no wire changed. Sign-off's frozen check confirms it against the
closed DEF: ports, pins, pin order, outline, logic, placement, clock tree and every layer from V0 to V9 unchanged.

==========================  =======================
Change                      Cells
==========================  =======================
LVT to RVT                  25,502 (6,775 registers)
SLVT to RVT                 1,102
SLVT to LVT                 392
Added, removed or moved     0
Nets rerouted               0
==========================  =======================

Vt mix
------

Standard cells as the Vt check counts them (taps, fill and decap apart), from ``scripts/check_vt.py``:

=======  =================  =================
Flavour  Closed (r12)       ECO (r13)
=======  =================  =================
LVT      28,902 (90.6%)     3,792 (11.9%)
SLVT     3,005 (9.4%)       1,511 (4.7%)
RVT      0                  26,604 (83.4%)
=======  =================  =================

The RVT floor of 35% is met by 48 points. The maps (``make vt-maps``) show the RVT cells everywhere but on the column
adders and the lane multipliers, which keep LVT and SLVT.

.. image:: ../doc/vt_closed.png

.. image:: ../doc/vt_eco.png

Leakage and power
-----------------

===============================================  ===========  ===========  =====
Figure                                           Closed       ECO          Saved
===============================================  ===========  ===========  =====
Cell leakage at TT on the workload (sign-off)    62.5 uW      20.6 uW      67%
Cell leakage at SS, state-independent (eco)      498.3 uW     165.3 uW     67%
Cell leakage at TT, state-independent (eco)      61.2 uW      20.4 uW      67%
Cell leakage at FF, state-independent (eco)      35.8 uW      12.9 uW      64%
Power at TT on the workload (sign-off)           52.79 mW     52.06 mW     1.4%
===============================================  ===========  ===========  =====

Sign-off's workload leakage (1.094 and 1.052 mW) includes the SRAMs' 1.031 mW, which the table takes off; the SRAM
figures come from their typical-only Liberty and are estimates. The SS and FF figures come from the ECO's timing
sessions (``sta::design_power`` without activity), because sign-off reports power at TT only. Internal and switching
power fell too (combinational 5.21 to 4.88 mW, registers 7.40 to 7.01 mW), because RVT cells have smaller internal
energies.

Timing
------

From the ECO's sessions on the flow's extraction (``build/eco/timing.txt``):

======  =====  ==============  ==============  ============
Corner  Mode   Setup WNS (ps)  Hold WNS (ps)   Slew or cap
               before / after  before / after  violations
======  =====  ==============  ==============  ============
SS      func   11.1 / 9.5      16.1 / 20.2     0 / 0
SS      shift  5,424 / 5,379   16.1 / 20.2     0 / 0
TT      func   156.9 / 145.4   6.4 / 11.8      0 / 0
TT      shift  5,599 / 5,574   6.4 / 11.8      0 / 0
FF      func   201.0 / 194.3   2.5 / 6.4       0 / 0
FF      shift  5,690 / 5,671   2.5 / 6.4       0 / 0
======  =====  ==============  ==============  ============

Sign-off's own figures: setup at SS +17.7 ps closed and +12.8 ps after the ECO, hold at FF +2.8 and +6.3 ps. Slower
cells only add hold margin, so no hold repair was needed. The price is a wall of near-critical paths: in the closed
design 326 endpoints and 4,237 cells had less than 100 ps of setup slack at SS, after the ECO 942 endpoints and 12,069
cells do, and 6,036 cells sit between 10 and 20 ps. Paths that touch the SRAMs are estimates, since the SRAM has a
typical view only (derated by 10%).

Setup slack at SS in functional mode before and after, in 10 ps bins from the bin's value (the timing profile, cells
at the worst slack of their pins):

==========  ===================  ===================
Slack (ps)  Endpoints            Cells
            before / after       before / after
==========  ===================  ===================
0           0 / 1                0 / 40
10          2 / 449              42 / 6,036
20          1 / 140              61 / 1,311
30          4 / 53               124 / 911
40          11 / 54              190 / 724
50          15 / 51              250 / 721
60          53 / 37              635 / 602
70          76 / 51              916 / 588
80          107 / 63             1,270 / 637
90          57 / 43              749 / 499
==========  ===================  ===================

The endpoint in the first bin after the ECO has 9.5 ps, in the flow's extraction; sign-off's extraction gives 12.8 ps.

Hand-off views
--------------

The views are built from the ECO database (``make eco-views``). Each corner's model is written in a session of its
own, and its delay arcs carry the derate of that corner's analysis (run r13, ``build/eco/views/arcs_*.txt``). The model
and the block's own timing, rising edges, in ps from the clock edge at ``clk``:

===================  ===============  ===============  ===============
Arc                  SS model/block   TT model/block   FF model/block
===================  ===============  ===============  ===============
arr_stall late       297.4 / 297.4    219.2 / 218.9    174.1 / 173.9
arr_stall early      254.4 / 254.4    188.0 / 188.0    149.9 / 149.9
cmd_ready late       453.5 / 453.5    312.6 / 312.3    234.1 / 234.0
drain_valid late     472.2 / 472.2    327.2 / 326.9    244.1 / 243.9
drain_data[0] late   404.9 / 404.8    280.6 / 280.5    211.4 / 211.3
arr_data[0] setup    297.9 / 297.9    192.0 / 192.0    137.6 / 137.6
arr_data[0] hold     -181.2 / -181.2  -113.4 / -113.4  -75.8 / -75.8
===================  ===============  ===============  ===============

The views check holds all 1,556 arcs of each model to 2% or 2 ps; the largest difference was 1.1 ps (``scan_out[4]``
at SS). Before this release the models left the derate off their clock-to-output arcs, which the check now catches
on the raw model.

Sign-off
--------

``signoff run signoff/acc_slice_eco.toml`` on the ECO database, with the same locked limits as the closed design::

   PASS  frozen       26 of 26 items passed, 140 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  drc          3 of 3 items passed, 722 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS acc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run was made with ``--record``, which writes the ECO's rows of ``runs/signoff.csv``. The own checks passed on the
ECO netlist and DEF too: scan shift through eight chains, the four-state reset check, the Vt check with the RVT floor
of 35%, the floorplan check and the hand-off views from the ECO database, whose models match the block's timing at
SS, TT and FF within 1.1 ps.

Not done: a second and third attempt at the swap were not needed, since the floor is met on the first. The 10 ps
margin is a choice of ours. A larger one would leave fewer near-critical paths and more leakage.
