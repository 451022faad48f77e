# Routed picture of the region around one lane's new result logic, read from DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set center [$block findInst $::env(CENTER)]
if {$center eq "NULL"} {
  error "region picture: no cell $::env(CENTER)"
}
lassign [$center getLocation] x y
set half $::env(HALF_WIDTH)
set area [list [expr {double($x) / $dbu - $half}] [expr {double($y) / $dbu - $half / 2.0}] \
  [expr {double($x) / $dbu + $half}] [expr {double($y) / $dbu + $half / 2.0}]]

set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -area $area -resolution 0.01 {*}$options $::env(IMAGE)
