r08: first whole sign-off run
=============================

``signoff run signoff/acc_slice.toml -j 8`` on the routed layout of commit ``2ff08d1`` (the r07 flow with ``scan_out``
gated by ``scan_en``). The run took about ten minutes. The verdict was SIGNOFF FAIL with 26 checks passed and three
failed::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[22], ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for acc_slice: run once with --record, and commit it

The 35 unread inputs are the command bits that no packet format uses (55 to 22 and 59). The interface specification
says they are ignored, so they are listed under ``[[allow]]`` with that reason. The scan outputs failed because the
AND with ``scan_en`` that now ends each chain drove its port directly. The stitching script puts a buffer between the
AND and the port again. The record check only needs the figures recorded, which the next run does.

Figures of this run:

=============================  =====================================================
Item                           Result
=============================  =====================================================
Setup slack, func, SS          +11.3 ps (drain lane product stage)
Hold slack, func, FF           +4.0 ps
``arr_stall`` output setup     +72.0 ps at SS
Port skew at SS                6.0 ps (at most 58.8 ps), 417 port registers
Clock-pin slew at TT           30.9 ps (at most 60 ps)
Static IR drop                 0.64% VDD, 0.66% VSS (at most 3%), fed over the M9 pins
Power (workload, TT)           52.8 mW, of which 37.7 mW in the eight SRAMs
Router violations, DRC         0 and 0 (35,143 markers in 14 rules that stock blocks break too)
LVS                            pass (pins and nets traced, SRAMs as their LEF pins)
Coverage                       100% lines, 100% branches
Mutants                        93% of all, 95% of control
=============================  =====================================================

The DRC deck ran on 36 of the die's 128 windows, which is sign-off's sampling. The SRAM timing and power rest on the
typical-only abstract and are estimates.
