# After detailed routing, 950 MHz grade: the edge keep-outs of pre_global_route.tcl are removed, so that they reach
# neither the abstract nor the DEF. Each must be found exactly once.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wanted {}
set file [open $::env(EDGE_KEEPOUT)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name x1 y1 x2 y2
  lappend wanted [list $name [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
    [expr {round($y2 * $dbu)}]]
}
close $file

set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set index [lsearch -exact $wanted $key]
  if {$index >= 0} {
    set wanted [lreplace $wanted $index $index]
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {[llength $wanted]} {
  error "edge keep-outs not found after routing: [llength $wanted], first [lindex $wanted 0]"
}
puts "Edge keep-outs removed: $removed"
