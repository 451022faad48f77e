# Before global routing, 950 MHz grade: the 850 MHz hook, then keep-outs in the band along the die edge.
#
# Release 1.1's abstract blocks the core on every routing layer, and in the 1 um band along the die edge only where
# release 1.1 has metal. The grade hands off that abstract, so its own wiring may enter the band only where release
# 1.1 blocks it or has a pin. EDGE_KEEPOUT lists the rest of the band (scripts/edge_keepout.py) with each layer's
# minimum width as the keep-out's effective width, so that the router keeps only the minimum spacing from it.
# post_detail_route.tcl removes them again before the abstract is written.

source $::env(BASE_PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(EDGE_KEEPOUT)]
set count 0
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name x1 y1 x2 y2 width
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    error "edge keep-out: no layer $name"
  }
  set obstruction [odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $obstruction setEffectiveWidth [expr {round($width * $dbu)}]
  incr count
}
close $file
puts "Edge keep-outs: $count"
