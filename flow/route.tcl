# Before global routing: keep M5 off the SRAM pin columns

# The pins sit in one column on M4 at the macro edge. Without this blockage the router reached many of them from
# M5 above, and the vias of neighbouring pins broke cut spacing and end-of-line rules (474 markers at the west
# edges of u_sram_b1_m0 and u_sram_b1_m1). With M5 kept off the column, every pin leaves sideways on M4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set margin [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  odb::dbObstruction_create $block $m5 [expr {round($x_min) - $margin}] [expr {round($y_min) - $margin}] \
    [expr {round($x_max) + $margin}] [expr {round($y_max) + $margin}]
}
