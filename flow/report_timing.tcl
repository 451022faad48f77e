# Setup timing at placement: slow corner, functional mode, scan flops and clock gates in, placement parasitics

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report [format "Worst slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "Failing endpoints %d" [sta::endpoint_violation_count max]]

# Vt mix of the standard cells, taps and end caps left out
set counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  dict incr counts $vt
  incr cells
}
puts -nonewline $report "Cells $cells:"
dict for {vt count} $counts {
  puts -nonewline $report [format " %s %.1f%%" [dict get {L LVT SL SLVT R RVT} $vt] [expr {100.0 * $count / $cells}]]
}
puts $report "\n"

# Worst path of each interface
puts $report [format "%-28s %9s" interface "slack ps"]
foreach {label from to} {
  "array inputs" {arr_valid arr_row* arr_overwrite arr_data*} {}
  "array stall" {} {arr_stall}
  "command inputs" {cmd_valid cmd_data*} {}
  "command ready" {} {cmd_ready}
  "drain ready" {drain_ready} {}
  "drain outputs" {} {drain_valid drain_data*}
  "reset and scan inputs" {rst_n scan_en scan_in*} {}
  "scan outputs" {} {scan_out*}
} {
  set options {}
  if {$from ne ""} { lappend options -from [get_ports $from] }
  if {$to ne ""} { lappend options -to [get_ports $to] }
  set path [find_timing_paths -path_delay max {*}$options]
  set slack [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "untimed"}]
  puts $report [format "%-28s %9s" $label $slack]
}
puts $report ""

# Worst paths, one per endpoint: the logic levels are the cells between launch and capture
puts $report [format "%9s %6s  %-60s %s" "slack ps" levels startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
  set levels 0
  foreach point [lrange [get_property $path points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  puts $report [format "%9.1f %6d  %-60s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT).paths
