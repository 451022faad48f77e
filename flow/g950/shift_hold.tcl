# Shift-mode hold repair. The functional constraints hold scan_en at 0, so the scan links between flops are
# timed only here: the shift constraints are read over the functional ones (the clock, scan_en's case and every
# port delay are set again), hold is repaired at the fast corner, and the functional constraints are read back.

proc shift_hold_repair {parasitics} {
  read_sdc $::env(SHIFT_SDC)
  estimate_parasitics -$parasitics
  puts "Shift mode: clock period [get_property [get_clocks clk] period] ps"
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
  report_worst_slack -min
  read_sdc $::env(TIMING_SDC)
  estimate_parasitics -$parasitics
  puts "Functional mode: clock period [get_property [get_clocks clk] period] ps"
  report_worst_slack -min
  report_worst_slack -max
}
