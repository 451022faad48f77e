r25 and r26: the compact outline closed and Vt-recovered
========================================================

Run r25 is the closed layout of the compact outline, from commit ``fe78060`` (``make compact-route``, eight threads),
and r26 its Vt recovery by the 850 MHz method (``make compact-eco``). The only change from r24 is the clock of the
port registers. Both configurations were signed off with ``--record``, which wrote their rows of
``runs/signoff.csv`` (commit ``fbaa897``).

.. image:: ../doc/compact_routed.png

Clock at the port registers
---------------------------

In r24 the tree reached every port group later than in r12. After the tree is built,
``flow/compact/port_clock.tcl`` finds the registers behind the array, command and drain inputs and ahead of their
outputs (410 registers) by timing paths from and to those ports. Each clock gate that clocks one of them (four gates:
the array port register, the command skid and command registers, and the drain output register) takes its clock
from the net above its clock buffer. The 23 port registers on the ungated tree share leaf clusters with other
registers, and the net above their leaf buffer is a long trunk: hung on it directly (a trial in a scratch build),
they saw 193 ps of slew and 308 ps of insertion. They get a copy of their leaf buffer instead, fed from the net
above the trunk's buffer and placed among them (4 copies). The hook runs before the released clock hook, so the
SRAM clocks, the repair and the scan order see the moved clocks.

==================  =====================  =====================  =====================
Group (SS, ps)      r12                    r24                    r25
==================  =====================  =====================  =====================
Array inputs        203.6 / 215.8 / 219.4  217.8 / 222.5 / 226.8  190.8 / 200.2 / 203.0
``arr_stall``       206.8                  227.0                  190.8
Command inputs      205.6 / 223.3 / 224.8  222.8 / 226.3 / 228.7  186.9 / 188.4 / 189.8
``cmd_ready``       205.6                  222.8                  187.0
Drain outputs       205.5 / 213.9 / 215.6  222.8 / 224.0 / 225.1  187.8 / 189.0 / 196.3
``drain_ready``     118.1 / 205.8 / 225.3  130.4 / 221.7 / 232.5  93.2 / 191.6 / 198.7
==================  =====================  =====================  =====================

Figures are min / mean / max over each group (``make compact-port-clock``). Every group is now reached earlier
than in r12. The clock skew at SS rose from 20.4 to 47.5 ps and the port register skew is 37.2 ps, against
sign-off's limit of 58.8 ps.

The outputs pay for it. The shift-mode constraints require every output to hold until the mean clock arrival, and
the output registers now launch about 35 ps before it, so hold repair put delay cells on their outputs. The clock to
output of ``arr_stall`` at SS is 345 ps against 298 ps in release 1.1, and its output path is the worst setup path
of r25 (+22.4 ps), where r24 met +34.4 ps overall. The command and drain outputs are still faster than in release
1.1 (integration notes, section Release 1.3).

Closed layout (r25)
-------------------

The first global routes overflowed 964 tracks on 720 gcell edges, and the router's rerouting left 2 tracks on 2
edges (tightest area 82%). Detailed routing went from 2,712 violations to 0. Setup by path group on the routed
extraction at SS (``make compact-groups``):

=======================  ============
Group                    Worst (ps)
=======================  ============
lane product stage       +42.0
lane sum stage           +43.3
column X2 (from X1)      +35.9
column X3                +41.0
array inputs             above +60
``arr_stall``            +20.7
=======================  ============

Sign-off (``signoff run signoff/acc_slice_compact.toml --record``)::

   PASS  slack        36 of 36 items passed
   output_setup/func/SS  0.022448 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   setup/func/SS         0.042649 ns (at least 0), u_forward.x1_select[10]$_DFF_P_/QN to g_column[2].u_column.x2_bypass[30]$_DFF_P_/D
   hold/func/FF          0.007015 ns (at least 0), u_command.g_staging[5].shift[3]$_DFF_P_/QN to g_lane[2].u_lane.entry_shift[0]$_DFF_P_/SI
   drop/VDD  0.63986 % (at most 3);  drop/VSS  0.70229 % (at most 3)
   SIGNOFF PASS acc_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout has 32,467 cells (5,106 um2) besides taps and fill, 3.2% of them SLVT. Cell area by region
(``make compact-regions``) is 83.7% of the rows in the north band, 75.5 to 77.4% in the channels and 77.0% in the
south band, 79.2% overall. Hold repair added 3,020 cells (``make compact-profile``): 1,303 on the array inputs,
1,484 on functional paths, 124 on SRAM inputs, 79 on scan links and 30 on other inputs. Power at TT on the workload
is 52.82 mW, 37.73 mW of it in the SRAMs. The static drop is 0.70%, as the plan expected (design review, H4). The
own checks passed (``make compact-closed-checks``): scan shift through all eight chains (879 and 880 flops), the
four-state reset on RTL and netlist, the Vt mix, the floorplan at 65.5%, and the clock check, each with its bad case
caught, and the floorplan check failed on the released outline at the 65% target.

.. image:: ../doc/compact_vt_closed.png

Vt recovery (r26)
-----------------

The swaps follow the 850 MHz rules (10 ps of margin on every path through a swapped cell, 1 ps of loss on paths
below it). 28,403 of 31,905 candidates were swapped, 3,109 refused and 393 taken back. Timing on the flow's
extraction, each corner and mode in its own session:

======  =====  ==================  ==================
Corner  Mode   Setup before/after  Hold before/after
======  =====  ==================  ==================
SS      func   +20.7 / +10.0       +19.0 / +31.4
TT      func   +124.5 / +120.6     +12.2 / +18.0
FF      func   +183.3 / +181.2     +7.5 / +11.2
SS      shift  +5434.1 / +5373.1   +19.0 / +31.4
======  =====  ==================  ==================

=======  ======  =====  ======  ===========================
Layout   RVT     LVT    SLVT    Cell leakage at TT (uW)
=======  ======  =====  ======  ===========================
r25      0%      96.8%  3.2%    44.30
r26      87.3%   9.9%   2.8%    14.52 (67.2% less)
=======  ======  =====  ======  ===========================

At SS the cell leakage fell from 403.1 to 131.0 uW. Sign-off
(``signoff run signoff/acc_slice_compact_eco.toml --record``), with the frozen table against r25's DEF::

   PASS  frozen       26 of 26 items passed
   setup/func/SS         0.013137 ns (at least 0), arr_data[106] to u_input.port_data[106]$_DFF_P_/D
   output_setup/func/SS  0.016096 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   hold/func/FF          0.010807 ns (at least 0), g_lane[0].u_lane.entry_multiplier[11]$_DFF_P_/QN to ...
   SIGNOFF PASS acc_slice_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst path after the swaps is an array input: its hold cells went to RVT, and its register is now clocked
earlier. Setup slack of the 14,885 timed endpoints at SS in functional mode, on the flow's extraction
(``make compact-profile``):

==============  ======  ======  ======  =======  ========  ========  ==========
Slack (ps)      0-20    20-40   40-60   60-100   100-200   200-400   400 and up
==============  ======  ======  ======  =======  ========  ========  ==========
r25 (closed)    0       3       56      273      562       772       13,219
r26 (Vt)        386     226     105     264      342       626       12,936
==============  ======  ======  ======  =======  ========  ========  ==========

The swaps spend the slack that the closed layout had below 200 ps, as they are meant to. Power at TT
is 52.17 mW and the static drop 0.70%. ``make compact-eco-checks`` passed: the own checks as above with RVT at
87.3% against the floor of 35%, and the hand-off views with their check (``Views check: 0 failed``, each model's arcs
within 2 ps or 2% of the block) and its bad cases.

.. image:: ../doc/compact_vt_eco.png

Not checked: DRC ran on sign-off's sample of 36 of the 120 windows. The SRAM figures rest on its typical-only view.
