# Timing of the closed database in one mode at one corner, with or without the Vt swaps

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set swapped 0
if {$::env(SWAPS) ne ""} {
  set file [open $::env(SWAPS)]
  while {[gets $file line] >= 0} {
    lassign $line name from to
    replace_cell [get_cells $name] [get_lib_cells */$to]
    incr swapped
  }
  close $file
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

set report [open $::env(REPORT) w]
puts $report [format "corner %s mode %s swaps %d" $::env(CORNER) $::env(MODE) $swapped]
puts $report [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts $report [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $report [format "max_capacitance_violations %d" [sta::max_capacitance_violation_count]]

# Leakage from the libraries' state-independent figures, without a workload. The groups after the total are
# registers, logic, clock, macros and pads.
set power [sta::design_power [sta::cmd_corner]]
set leakage [lindex $power 2]
set macro_leakage [lindex $power 18]
puts $report [format "leakage_cells_uw %.2f" [expr {($leakage - $macro_leakage) * 1e6}]]
puts $report [format "leakage_macros_uw %.2f" [expr {$macro_leakage * 1e6}]]
close $report

report_checks -path_delay max -group_path_count 1 -digits 1 > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 1 -digits 1 > $::env(REPORT).hold
