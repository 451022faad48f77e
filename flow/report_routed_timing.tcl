# Timing of the routed design in one mode on the extracted parasitics: setup at SS and hold at FF

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)

# One extraction serves both corners, because the kit has a single set of rules. It is read once per corner.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# Vt mix of the standard cells, taps and fillers left out
set counts {}
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  dict incr counts $vt
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set report [open $::env(REPORT) w]
puts -nonewline $report [format "Cells %d, area %.0f um2:" $cells $area]
dict for {vt count} $counts {
  puts -nonewline $report [format " %s %.1f%%" [dict get {L LVT SL SLVT R RVT} $vt] [expr {100.0 * $count / $cells}]]
}
puts $report "\n"

set ::clock_tree_built 1
read_sdc $::env(SDC)
set mode $::env(MODE)
puts $report [format "%-6s %10s %10s %10s %10s %10s" mode "WNS ps" "TNS ps" "setup ends" "hold WNS" "hold ends"]
puts $report [format "%-6s %10.1f %10.1f %10d %10.1f %10d" $mode [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
close $report

report_checks -path_delay max -group_path_count 3 -corner slow -digits 1 > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 3 -corner fast -digits 1 > $::env(REPORT).hold
