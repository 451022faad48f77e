r15: INT8 range ECO (release 1.1)
=================================

Release 1.1 adds SET_MODE bit 2, the symmetric INT8 range, as a functional ECO on the released database of r13.
The RTL and test changes are one patch (``eco/int8_range.patch``) that make applies to a copy in
``build/eco_int8/src``. The netlist change is written by hand in one session on the released database
(``eco/int8_eco.tcl``, with the edits in ``eco/int8_edits.tcl``), which then goes through the flow's final report and
GDS steps into ``build/eco_int8``. The closed design and the Vt recovery ECO keep their RTL, scripts and sign-off
configurations.

The patch
---------

Only result bit 0 changes: with the bit set, ``0xFF80`` becomes ``0xFF81``. At each lane's result register, bit 0
now takes the old input OR (range AND INT tile AND low byte ``0x80``). The low byte is read at the D pins of the
result register, so the old requantizer still drives bits 15 to 1 and none of its cone is copied. The range bit is
carried like the FP flag: a staging flop on the free-running clock, a tile and a drain copy for each buffer, and one
flop in each of the entry, product and sum stages of every lane, 17 flops in all. The netlist edit finds every cell
and net by query (the neighbouring ``relu`` and ``fp`` flops, their clock gates and select logic) and stops if the
structure is not what it expects.

Per lane the result logic is five RVT cells: ``NOR3(d1, d2, d3)``, ``NOR3(d4, d5, d6)``, ``AND3(d7, range, not
FP)``, an inverter for the range flop, and ``AO31`` with the old bit 0 input as its OR term. That adds two gate levels
behind the result bus, which left bit 0 of every lane 61 to 74 ps short of setup at SS, and the new loads took some of
bits 1 to 7 down to -11 ps. Setup was then mended by Vt alone on the extracted routing: the worst path's slowest cell
takes the next faster flavour until every endpoint has 9 ps, the released layout's worst in the same extraction. That
took 66 swaps (52 RVT to LVT, 14 LVT to SLVT) on 49 old cells and 7 new ones.

Scan
----

Each new flop joins the released scan order beside the nearest flop of its own clock gate, between the pair whose
link it lengthens least, and the order is cut again into eight chains by the released rule (chain ``i`` takes flops
``i n / 8`` to ``(i + 1) n / 8 - 1`` of the ``n`` = 7,035). The chains now hold 879 or 880 flops. A link that the
new order no longer wants hands its net, hold buffers included, to the flop that now needs that source, so only 27
scan inputs of old flops and 5 chain output gates were reconnected, and 3 buffers that fed only dropped links
were removed. (An earlier version of this record gave 24 and 8, where the ECO's change list has 27 and 5.) The output gates stand at the west edge, so a moved chain end drives them through a new buffer beside
the end flop (5 buffers); without it the first trial hung up to 90 um of wire on functional outputs, and a column path fell to -104.5 ps.

Placement, hold and routing
---------------------------

Every old cell is locked. The fillers are taken out, the new cells are legalized onto free sites (largest move
2 um), and the fillers that do not overlap a new cell go back under their own names (90 removed, 105 new ones fill
the gaps). Hold is checked at FF on every pin that the ECO connected, with a margin of 5 ps, and a delay cell would go
in front of that pin alone. None was needed: the worst such pin has 8.9 ps in the global route estimate. An earlier
trial used the resizer's hold repair, which put a buffer on an old functional net and moved one of its loads behind
it, so it was dropped.

Only the nets whose pins changed are routed again (158 nets: 100 rerouted, 58 new). The router moved 9 other nets,
counted by ``eco/wire_diff.py`` against the released DEF (``build/eco_int8/wires.txt``):

=====  ===========
Layer  Other nets
=====  ===========
M1     1
M2     9
M3     9
M4     6
M5     1
=====  ===========

Sign-off's frozen check saw new vias on V5 and V6 and new wires on M6 and M7 (long new nets to the chain output
gates), so ``[frozen]`` names V7 to V9, M8 and M9 as unchanged. A trial with every other signal net marked
``dont_touch`` before detailed routing moved the same 9 nets, so the router does not hold them that way. Holding
them by routing the changed nets in a scratch session with every other net made special was not tried.

Changes
-------

From sign-off's frozen check against the released DEF (``build/eco/final.def``):

===================  =====  ==========================================================================
Change               Cells  What
===================  =====  ==========================================================================
Added                58     17 flops, 36 gates, 5 chain end buffers, no hold cells
Removed              3      buffers of scan links that the new cut dropped
Reconnected          36     4 result bit 0 flops, 27 scan inputs, 5 chain output gates
Resized              49     Vt swaps for setup on the result paths
Moved                0
Nets rerouted        170
===================  =====  ==========================================================================

Every added, removed, reconnected and resized cell is listed under ``except`` in
``signoff/acc_slice_eco_int8.toml``, which keeps ports, pins, pin order, outline, placement, clock tree and netlist.
The list is generated by ``eco/frozen_except.py`` from the ECO's change list, and ``make eco-int8-checks`` holds it
to that list. The goals are no moved cell and at most 80 added cells (17 flops, 36 gates, 8 chain end buffers and 19
hold cells). The map marks the changed cells (``make eco-int8-pictures``):

.. image:: ../doc/int8_changes.png

The routed region around lane 0's new result logic, 20 x 10 um at the south edge above the drain pins:

.. image:: ../doc/int8_region.png

Timing
------

From the ECO's sessions, one corner and mode each, on the flow's extraction (``build/eco_int8/timing.txt``):

======  =====  ==============  ==============  ============
Corner  Mode   Setup WNS (ps)  Hold WNS (ps)   Slew or cap
               before / after  before / after  violations
======  =====  ==============  ==============  ============
SS      func   9.5 / 9.2       20.2 / 20.2     0 / 0
SS      shift  5,379 / 5,379   20.2 / 20.2     0 / 0
TT      func   145.4 / 145.4   11.8 / 11.8     0 / 0
TT      shift  5,574 / 5,574   11.8 / 11.8     0 / 0
FF      func   194.3 / 194.3   6.4 / 6.4       0 / 0
FF      shift  5,671 / 5,671   6.4 / 6.4       0 / 0
======  =====  ==============  ==============  ============

Sign-off's own figures are unchanged from r13: setup +12.8 ps at SS and hold +6.3 ps at FF. Hold cells by cause
(``make profile``) are the same 2,476 before and after, 44 of them on scan links, though the wire that the scan link hold
cells drive grew from 15 to 118 um in all (traced below).

Scan-link hold buffers after the ECO
------------------------------------

The 15 and 118 um are totals over the 44 scan-link hold cells, not the length of one link. The new cut moved the first
flop of chains 1 to 5, and each chain's input net went to its new first flop while its buffer stayed in place, so five
drivers now feed other SI pins. We traced them later (``make scan-link-trace``) in shift mode on the 1.0 and 1.1 databases and their
extraction (``constraints/shift.sdc``, wire length from the routed database):

============  =============  =============================================  ===========  ============  ===========
Driver        Cell           SI pin in 1.1 (in 1.0)                         Wire um      Slew SS ps    Hold FF ps
============  =============  =============================================  ===========  ============  ===========
hold5060      HB4xp67 (RVT)  ``g_column[4].u_column.r_word[14]``            0.4 / 101.4  31.8 / 309.4  26.4 / 89.2
                             (``g_column[0].u_column.x3_sum[17]``)
rebuffer1857  BUFx2 (RVT)    ``g_lane[3].u_lane.entry_shift[1]`` ([0])      46.0 / 52.8  58.0 / 64.4   33.9 / 36.0
rebuffer1858  BUFx2 (RVT)    ``g_column[3].u_column.x2_larger[15]`` ([17])  44.2 / 45.8  49.5 / 51.7   21.1 / 23.1
hold7191      HB1xp67 (RVT)  ``g_column[1].u_column.x1_read[7]`` ([2])      0.3 / 1.2    24.2 / 27.5   30.3 / 30.9
hold7203      HB1xp67 (RVT)  ``u_command.g_staging[0].scale[5]`` ([1])      1.1 / 1.6    27.4 / 29.4   23.2 / 24.0
============  =============  =============================================  ===========  ============  ===========

Only hold5060 on chain 1 changed much: it still stands beside the old chain head at the west edge (6.2, 60.2 um) and
now drives 101.4 um to the new head at (94.2, 48.1 um), which is 101.0 of the 102.4 um of growth. Hold is not at risk
there (its FF slack rose to 89.2 ps, the worst of the 53 SI pins that the ECO changed has 8.4 ps, and the design's
worst SI hold stays at 6.4 ps). The slew is the cost: at SS the ``r_word[14]`` SI pin sees 310.7 ps against the
library's 320 ps, and the cell carries 13.1 of its 23.0 fF, the smallest slew and load margins in the 1.1 layout
(in 1.0 they were 28.5 ps and 10.7 fF). Sign-off's electrical check passes with it. It was not moved, because release
1.1 is out; a later ECO on 1.1 would move hold5060 beside its new load or put a buffer there. The 950 MHz grade orders
and stitches its chains afresh, so it has no reused link: its 78 hold cells on scan inputs drive at most 8.0 um each
(run r18).

Equivalence and tests
---------------------

The equivalence check proves the ECO netlist equal to the patched RTL (scan_en held at 0, from reset), and sign-off's equiv and rtl checks pass against the synthesized patched RTL. The 1.1 testbench passes its
twelve runs on the patched RTL and, in sign-off's gatesim, on the synthesized and the ECO netlists. The release 1.0
testbench with SET_MODE bit 2 written 0 (``eco/tb_1_0_range_clear.patch``) passes its twelve runs on the patched RTL.
The reference model of the patched copy matches all 41,143 vectors. The planted wrong patch
(``tests/cases/int8/wrong_lane.patch``, lane 3 at the old bound) is refuted by the equivalence check, which finds a
difference, and fails the 1.1 testbench on its netlist (``lane 3: expected ff81, got ff80``). Mutants and coverage on the patched
copy pass in sign-off. The scan shift simulation (eight chains, 879 or 880 flops, every bit right), the four-state
reset check on the patched RTL and the ECO netlist, and the floorplan check pass on the ECO database.

Vt mix and power
----------------

=======  =================  =================
Flavour  Release 1.0 (r13)  Release 1.1 (r15)
=======  =================  =================
LVT      3,792 (11.9%)      3,830 (12.0%)
SLVT     1,511 (4.7%)       1,525 (4.8%)
RVT      26,604 (83.4%)     26,607 (83.2%)
=======  =================  =================

Cell leakage without a workload rose 0.5% (20.39 to 20.50 uW at TT). Sign-off gives 51.99 mW at TT on the
sustained workload, against 52.06 mW for release 1.0.

Sign-off
--------

``signoff run signoff/acc_slice_eco_int8.toml`` on commit ``73b01a9``: 29 checks passed and the record check had no
row yet, so the run was repeated with ``--record``, which gave ``SIGNOFF PASS acc_slice_eco_int8: 29 passed``, and
``runs/signoff.csv`` was committed. Static drop is 0.64% on VDD and 0.66% on VSS, coverage 100% of lines and branches
of the patched RTL, and 28 of 30 mutants and 20 of 20 control mutants are caught; the two survivors are the two of
release 1.0, which cannot change any port value (testbench README, section Mutants that survive).

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   figures: setup_slack_ns=0.012786 hold_slack_ns=0.006321 power_mw=51.991 cell_area_um2=5071.1

Not done or open: the 9 neighbouring nets that the router moved were not held; DRC is sampled by sign-off as for
the other configurations; every SRAM figure rests on the typical-only view and is an estimate.
