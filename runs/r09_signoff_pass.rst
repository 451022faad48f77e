r09: sign-off passes
====================

``signoff run signoff/acc_slice.toml -j 8 --record`` on the layout of commit ``240237a`` (``make route-views THREADS=8``,
scan outputs buffered after their AND, the ignored command bits listed). The run took nine minutes and ended::

   SIGNOFF PASS acc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make own-checks`` then passed on the same layout: the scan shift through all eight chains (877 and 878 flops), the
four-state reset on the RTL and the netlist, the Vt mix (6.1% SLVT), the floorplan and scan targets, and the clock
check, each with its bad-input case caught.

=============================  ============================  ======================================
Item                           Limit                         r09
=============================  ============================  ======================================
Setup slack, func, SS          at least 0                    +15.8 ps (drain lane product stage)
Hold slack, func, FF           at least 0                    +2.9 ps (``rst_n`` to its pin register)
``arr_stall`` output setup     at least 0                    +53.9 ps at SS
Port register skew, SS         at most 58.8 ps               15.7 ps over 417 port registers
Clock-pin slew, TT             at most 60 ps                 28.5 ps
Mean insertion, SS             about 270 ps (plan)           206 ps
Static IR drop                 at most 3%                    0.66% (fed over the M9 pins)
Power, workload at TT          none                          52.7 mW, 37.7 mW in the SRAMs
Cells                          at most 100,000 planned       27,370 synthesized, 33,230 placed
Utilization after routing      none                          61.5% (cells, taps and macros)
DRC and router violations      none                          0 and 0
Coverage                       90% lines and branches        100% and 100%
Mutants                        85% and 70%                   93% and 95%
=============================  ============================  ======================================

The SRAM timing and power rest on the typical-only abstract with a 10% derate and are estimates. The DRC deck ran on
36 of the 128 windows of the die, which is sign-off's sampling; markers in 14 rules that stock blocks also break are not
judged. The fast-corner hold slack is thin (2.9 ps on ``rst_n``), which the Vt recovery must keep.
