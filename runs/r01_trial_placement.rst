r01: trial netlist through placement
====================================

Commit ``4abfec9``, ``make ci-flow THREADS=4`` (synthesis at SS with LVT and SLVT, floorplan with the facing macro
pairs, power grid to M9, scan swap, global placement, stitching of eight chains, detailed placement). This is the first
run of the full-size RTL. It took about two minutes.

The netlist has 27,378 cells (7,018 registers, 8 macros) and 6,347 um2 including the macros, well below the plan's
estimate of 36,000 cells. At 53% the outline is a core of 155.52 x 77.76 um (die 159.84 x 79.92 um), so the channel
between the macros of a pair is 21.8 um instead of the planned 26 um. Placement raised the cell count to 29,091
(repair buffers and the ``scan_en`` tree) plus 1,875 taps, and utilization to 58.8%.

Setup at SS with 5% OCV, 35 ps uncertainty and an ideal clock has 48.8 ps of slack and no failing endpoint, inside the
target of -60 ps. The worst paths are the operand select into the FP32 alignment (X1) and the product stage of the
drain lanes::

   slack ps levels  startpoint                                endpoint
       48.8     34  u_forward.x1_select[1]$_DFF_P_/QN         g_column[0].u_column.x2_bypass[31]$_DFF_P_/D
       50.0     41  g_lane[3].u_lane.product_low[8]$_DFF_P_/QN g_lane[3].u_lane.sum_product[47]$_DFF_P_/D
       54.6     35  g_column[3].u_column.x2_aligned[0]$_DFF_P_/QN g_column[3].u_column.x3_leading_zeros[4]$_DFF_P_/D

Slack by interface (ps): array inputs 247.6, ``arr_stall`` 262.5, command inputs 454.2, ``cmd_ready`` 463.4,
``drain_ready`` 343.5, drain outputs 522.0. Cells are 92.9% LVT and 7.1% SLVT (limit 28%). The static drop estimate on
the placed grid is 0.80% on VDD and 0.92% on VSS at 61 mW, with every macro at its Liberty power and the grid fed at
all M9 pins. A grid fed over all its top straps shows little drop, so this figure is optimistic until the real feed points are given.

The flow checks passed: constraints in ``func``, ``shift`` and the flow's own mode, legal placement and supplies,
the floorplan and scan targets (8 chains of 877 to 878 flops), equivalence of the placed netlist with the RTL, and
sign-off's early checks (lock, placement, sdc, constrained, exceptions).

Not run: clock tree, hold repair, routing, and any extraction. Timing is with an ideal clock, so the array port slack
does not yet include the insertion delay. With the synthesis tool's default effort every column path ends about 2 ps
from the clock in its own estimate, which leaves little slack for the later Vt recovery.
