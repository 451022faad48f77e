r24: the compact outline, first placement and first routed layout
=================================================================

The first layout of the compact outline, from the files committed as ``36e7acd`` (``make compact-place`` and then
``make compact-route``, eight threads): the patched RTL synthesized at 1.176 ns, the 259-row outline of the plan
(section Release 1.3), the released pin, macro, tap and grid scripts, and the 950 MHz grade's ``scan_en`` and
shift-hold hooks. Placement took 22 s and the route to GDS 57 s more.

.. image:: ../doc/compact_placed.png

Synthesis and outline
---------------------

Synthesis gave 27,521 cells, 7,035 of them registers, and met 1.176 ns with 4 ps to spare by its own layout
estimate. ``make compact-outline`` measured 6,409.5 um2 of cells and macros. 259 rows are the only count that keeps
65% within 1% (65.5%) and the die under 10,400 um2 (10,394 um2). The floorplan check on the placed DEF::

   PASS outline die: 144.18 x 72.09 um, ratio 2.000 (target 2.0, within 1%)
   PASS utilization: 27521 synthesized cells and macros, 6409 um2 over a core of 9780 um2 is 65.5% (target 65% within 1%)
   PASS pin sides: 419 pins on their interface's edge and layers, arr_data in column order, drain lanes under their pairs

The same check with the 65% target fails on the released outline (52.9%), as it must.

Placement
---------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty and an ideal clock (``make compact-place``
and ``make compact-place-groups``)::

   Worst slack 75.5 ps
   Cells 29057: LVT 95.0% SLVT 5.0%
   array inputs 280.7, array stall 263.3, command inputs 491.0, drain outputs 522.8 ps

Every path group (lane product and sum stages, column X2 and X3, array inputs, ``arr_stall``) was above +60 ps. The
worst paths are the columns' X2 to X3 and X3 to R paths, not the lanes. The placed IR estimate was 0.79% on VDD and
0.82% on VSS, close to the 0.8% of the plan.

Cell area by region (``make compact-regions``), placed, against the released closed layout after repair (r12):

==============  ==================  ==================  ====================
Region          Compact rows (um2)  Compact placed      r12 after repair
==============  ==================  ==================  ====================
North band      2,321               1,729 (74.5%)       1,929 of 3,151
Channel 0 to 3  452 each            337 to 339 (75%)    296 to 317 of 583
South band      2,382               1,779 (74.7%)       1,948 of 3,342
Total           6,512               4,860 (74.6%)       5,116 of 8,825
==============  ==================  ==================  ====================

The placer spread the cells evenly at about 75% of the rows, so the channels took a little more than r12 put there
and the bands a little less. The rows stop 2.16 um short of each macro, and those halos cost about 1,000 um2 of the
core that the macros leave.

Global route
------------

The first routes overflowed 1,030 tracks on 750 gcell edges, fewer than the 855 edges of the released layout's first
global route. The router's own rerouting left 1 track on 1 edge, with the tightest area at (88.9, 29.6) to
(91.2, 31.9) um at 85% and none above 100%. Usage by layer: M2 17%, M3 28%, M4 34%, M5 13%, M6 25%, M7 12%. With no
overflow to speak of and timing met at placement, the density, halos and pin layers were kept and the flow went on to
detailed routing, which ended with 0 violations after 2,640 in its first pass.

The congestion map (``make compact-congestion``) counts the global-route guides of each net in each gcell against
the tracks there. It reads high on M3 and M4 against the router's own figures, because it counts the gcells that a
guide covers rather than the edges between them, so it shows where demand lies, not overflow. The map below is from
the global route of r25, whose placement is the same; the hottest gcells lie in the two middle channels and in the
south band, where the drain lanes meet 132 pins.

.. image:: ../doc/compact_congestion.png

Routed layout and sign-off
--------------------------

The flow's report on the final extraction gave setup +29.6 ps at SS and hold +7.9 ps at FF, with 31,888 cells
(5,079 um2) and 3.3% SLVT. ``signoff run signoff/acc_slice_compact.toml`` passed 28 checks and failed only the record,
since ``runs/signoff.csv`` had no row for the configuration yet::

   figures: ... die_area_um2=10394 core_area_um2=9780.4 cell_area_um2=5078.8 ... power_mw=52.715 ...
   setup_slack_ns=0.034424 hold_slack_ns=0.007254
   SIGNOFF FAIL acc_slice_compact (not signed off): 28 passed; failed: record; ...

Clock at the port registers
---------------------------

The tree has six levels, one more than r12's, and it is well balanced (skew 20.4 ps at SS). That put the port
registers later than in r12, measured at SS on each routed extraction (``make compact-port-clock``):

==================  =====================  =====================
Group               r12 (ps)               r24 (ps)
==================  =====================  =====================
Array inputs        203.6 / 215.8 / 219.4  217.8 / 222.5 / 226.8
``arr_stall``       206.8                  227.0
Command inputs      205.6 / 223.3 / 224.8  222.8 / 226.3 / 228.7
``cmd_ready``       205.6                  222.8
Drain outputs       205.5 / 213.9 / 215.6  222.8 / 224.0 / 225.1
==================  =====================  =====================

Figures are min / mean / max. The plan asks for a tree that reaches the port registers no later than r12's, so run
r25 moves them up one level. Nothing else changed.

Not checked here: the Vt recovery and the views, which run on the closed layout of r25.
