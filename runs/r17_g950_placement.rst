r17: first placement at 950 MHz
===============================

The grade's first run (commit ``eb83e36``) synthesizes the release 1.1 RTL (the released RTL with
``eco/int8_range.patch``) at 1.052 ns with the 850 MHz cell rules, and places it with the 850 MHz floorplan, pin,
macro, tap and grid scripts into ``build/g950`` (``make g950-place``). Placed timing is read at SS with the scan flops
and clock gates in, 5% OCV and 35 ps of setup uncertainty, on placement parasitics and an ideal clock.

Starting point
--------------

The released closed layout (r12), read the same way on its own extraction but with the 950 MHz budgets and its built
tree, gives the plan's starting point. Grouped by endpoint with ``flow/g950/report_groups.tcl``:

=======================  =====================  =====================  =====================
Group                    r12 at 950 MHz (ps)    r17 placed (ps)        r18 routed (ps)
=======================  =====================  =====================  =====================
lane product stage       -112.9 (60 failing)    +30.2                  +29.7
lane sum stage           -44.5 (12 failing)     +26.9                  +10.4
column X2 (from X1)      -99.1 (52 failing)     +45.9                  +35.8
column X3                -49.9 (36 failing)     +40.0                  more than +60
array inputs             +13.3                  ideal clock            +11.3
``arr_stall``            +36.4                  ideal clock            +18.8
whole design             -112.9, TNS -5.44 ns   +26.9, TNS 0           +10.4, TNS 0
=======================  =====================  =====================  =====================

Synthesis at the new period closed the gap that the 850 MHz netlist leaves. It mapped the product and the column
adders faster for 312 cells more than the INT8 netlist synthesized at 850 MHz (27,833 against 27,521, and 27,378 for
the released RTL), 6,393.8 um2 with the macros, and the synthesis estimate met 1,052 ps with nothing to spare. Placed,
the design has 29,393 cells (4,827 um2, 9.9% SLVT) and every group has at least 26.9 ps, so no RTL change was
weighed: the lanes keep four stages and the columns their X1, X2 and X3 split. The worst placed paths are the lane
sum stage out of ``product_low`` (32 levels) and the product stage out of ``entry_multiplier`` (28 levels), then the
columns' X2 to X3 and X1 to X2 paths through the operand select:

.. code-block:: text

     slack ps levels  startpoint                                     endpoint
         26.9     32  g_lane[0].u_lane.product_low[8]$_DFF_P_/QN     g_lane[0].u_lane.sum_product[46]$_DFF_P_/D
         30.2     28  g_lane[2].u_lane.entry_multiplier[2]$_DFF_P_/QN g_lane[2].u_lane.product_low[39]$_DFF_P_/D
         40.0     29  g_column[5].u_column.x2_subtract$_DFF_P_/QN    g_column[5].u_column.x3_sum_zero$_DFF_P_/D
         45.9     25  u_forward.x1_select[6]$_DFF_P_/QN              g_column[1].u_column.x2_bypass[31]$_DFF_P_/D

The port budgets read large at placement because the clock is ideal there. The array paths are judged once the tree
is built (r18).

Floorplan
---------

The floorplan check passes on the placed grade (outline 2:1, pins on their edges and layers, macro pairs, blockages,
supply layers, eight chains of 879 or 880 flops) and reports the starting utilization: 27,833 synthesized cells and
macros, 6,439 um2 over the core of 12,093 um2, is 53.2%. The placed abstract has the same size, pins, pin shapes and
supply pins as release 1.1's (``make g950-placed-lef-compare``). The static drop estimate at placement is 0.89% on VDD
and 1.02% on VSS, with every cell toggling at the placement estimate's default activity.

.. image:: ../doc/g950_placed.png
