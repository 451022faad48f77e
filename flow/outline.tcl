# Outline from the synthesized netlist, with its cells and macros over a 2:1 core at 53% utilization, or at the
# utilization that OUTLINE_UTILIZATION gives. The core is R rows of 0.27 um by 10R sites of 0.054 um, which is
# exactly twice as wide as tall.

set utilization 0.53
if {[info exists ::env(OUTLINE_UTILIZATION)]} {
  set utilization $::env(OUTLINE_UTILIZATION)
}
set margin_x 2.16
set margin_y 1.08

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design acc_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set rows [expr {round(sqrt($area / $utilization / 2.0) / 0.27)}]
set core_width [expr {10 * $rows * 0.054}]
set core_height [expr {$rows * 0.27}]
puts [format "Cells and macros: %.1f um2 in %d instances" $area [llength [$block getInsts]]]
puts [format "Core: %d rows, %.2f x %.2f um, utilization %.2f%%" $rows $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]
foreach candidate [list [expr {$rows - 1}] $rows [expr {$rows + 1}]] {
  set width [expr {10 * $candidate * 0.054}]
  set height [expr {$candidate * 0.27}]
  puts [format "Core of %d rows: utilization %.2f%%, die %.2f x %.2f um, %.0f um2" $candidate \
    [expr {100.0 * $area / ($width * $height)}] [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}] \
    [expr {($width + 2 * $margin_x) * ($height + 2 * $margin_y)}]]
}
puts [format "export DIE_AREA = 0 0 %.2f %.2f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
