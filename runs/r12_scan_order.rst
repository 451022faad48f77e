r11 and r12: scan chains in clock gate order
============================================

The closed design of r10 had 3,788 hold cells in 33,230 placed cells. Sorting them by where their chain of hold cells
leads (the timing profile, ``make profile``) showed 1,787 of them on scan links, where a flop's scan input is fed by a
flop under another clock gate. The two clock paths then share only the tree above the gates, and the 5% derate on the
unshared part (about 200 ps of insertion) costs more hold than a scan link has. The chains had been stitched by location
alone, so nearly every link crossed between gates.

The chains now keep their ports and output gates and are reordered once the tree is built (``flow/scan_order.tcl``,
sourced by the clock tree hook ahead of timing repair). The flops are grouped by the gate that clocks them, found by
following each clock pin back through the tree's buffers. There are 108 gates and 280 flops on the free clock, in 109
groups of 16 to 280 flops whose mean arrivals at SS lie between 212 and 238 ps. The groups are visited from the latest
arrival to the earliest, each group is walked in strips, and the sequence is cut into eight chains of 877 or 878 flops.

Run r11 (commit ``89080bc``) visited the groups strictly by arrival and walked each in strips two cell rows high.
Hold cells fell to 2,206, but routed wire grew from 146.0 to 187.2 mm, and power rose by 0.2 mW. Sign-off passed every
check but the record (wire length 28% over). We did not keep it. The strips were far too thin for groups whose flops are
spread among other groups' flops, and the hops between groups crossed the block.

Run r12 (commit ``934db2a``, scan order from ``7db51a2``) sizes each group's strips to its flop density (about
sqrt(2A/n) wide) and takes as the next group the nearest one whose mean arrival is within 5 ps of the latest left.
On the r10 placement the flop-to-flop link length is 13.0 mm in location order, 23.9 mm in the r11 order and 19.4 mm in
the r12 order, whose 108 hops between groups take 2.0 mm of it.

Figures
-------

Sign-off figures from the whole runs; hold cells, their area and wire, and the internal hold slack from the timing
profile on the same layouts (``make profile``, one corner and mode a session, the flow's extraction). The internal hold
slack leaves out paths from and to ports.

===============================  =================  =================  =================
Figure                           r10 (``259fd62``)  r11 (``89080bc``)  r12 (``934db2a``)
===============================  =================  =================  =================
Hold cells                       3,788              2,206              2,476
- on scan links                  1,787              20                 44
- on array inputs                1,624              1,658              1,739
- on other inputs                30                 34                 38
- on macro inputs                30                 67                 64
- on functional paths            317                427                591
Hold cell area                   276.9 um2          186.5 um2          199.9 um2
Wire driven by hold cells        3.13 mm            2.57 mm            2.78 mm
Placed cells                     33,230             32,108             31,907
Cell area                        5,134.7 um2        5,094.9 um2        5,061.1 um2
Routed wire                      146.0 mm           187.2 mm           154.3 mm
Power at TT on the workload      52.69 mW           52.92 mW           52.79 mW
Setup slack, func, SS            +15.8 ps           +17.7 ps           +17.7 ps
Hold slack, func and shift, FF   +2.9 ps            +4.3 ps            +2.8 ps
Internal hold slack, FF          +3.8 ps            +4.8 ps            +6.6 ps
Setup slack, shift, SS           +5,447 ps          +5,387 ps          +5,427 ps
SLVT share                       6.1%               5.6%               9.4%
Sign-off                         PASS               record failed      PASS
===============================  =================  =================  =================

The hold cells on scan links fell from 1,787 to 44, and the total by 1,312, because repair now pads some functional
paths and array inputs a little more. The reorder saves 74 um2 of cells and 1,323 placed cells, and costs 8.3 mm of wire
(5.7%) and 0.1 mW at TT. We keep it: the router finished with no violation, and the area and the hold cells it saves
are also leakage that the Vt recovery would otherwise have to win back. The worst hold slack at FF (+2.8 ps) is the
``rst_n`` input to its pin register, whose budget has a minimum input delay of 0. The worst internal hold slack at FF is
+6.6 ps, on a scan link inside lane 0. The scan shift simulation passes on the r12 netlist (8 chains, 2,077 cycles).

Sign-off of r12, the last lines::

   PASS  slack        36 of 36 items passed, 260 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die goal of the lock (at most 12,774.5 um2) is met with 12,774.4 um2.

.. image:: ../doc/routed.png

Setup margin for the Vt recovery
--------------------------------

Setup slack at SS in functional mode on the r12 layout, in 10 ps bins from the bin's value. Endpoints are register D
and SI pins, SRAM inputs, clock gate enables and output ports (14,851). A cell counts once, at the worst slack of its
pins (31,151 cells with a slack).

==========  =========  =====
Slack (ps)  Endpoints  Cells
==========  =========  =====
10          2          42
20          1          61
30          4          124
40          11         190
50          15         250
60          53         635
70          76         916
80          107        1,270
90          57         749
==========  =========  =====

Below 100 ps lie 326 endpoints and 4,237 cells, so most of the design has room for slower cells. We measured the cost
of an LVT-to-RVT swap at SS by swapping 40 instances of each common master one at a time, with their real loads and
slews (``make vt-cost``):

=========  =========  ======  ======  ========  =====
Master     In design  LVT ps  RVT ps  Added ps  Ratio
=========  =========  ======  ======  ========  =====
INVx1      5,655      19.4    25.0    5.5       1.28
AO32x1     3,548      52.5    68.1    15.6      1.30
FAx1       1,072      76.6    102.0   25.4      1.33
HB4xp67    1,057      77.7    104.7   27.0      1.35
AND2x2     1,018      40.7    53.2    12.5      1.31
AO332x1    858        67.6    87.8    20.2      1.30
OR2x2      709        40.1    54.5    14.4      1.36
=========  =========  ======  ======  ========  =====

An RVT cell is about 30% slower, so a cell with 40 ps of slack on a path of three or four such cells can take RVT.
The swap by slack itself (run r13) reached 83.4% RVT with 10 ps of margin, far above the 35% floor, so the closed
design's flow was left as it is. It keeps the plan's Vt rule: LVT base, SLVT at most 28% (9.4%), no RVT.

Not checked here: the hold cell classes rest on the cells' names (``hold*``); a hold cell that drives both scan and
data pins counts as functional.
