# SRAM clock gates onto the built tree. Each gate is placed beside its macro's clock pin and fed from the ungated
# tree net whose arrival puts that pin about MACRO_CLOCK_LEAD before the mean register arrival, as the released
# SRAM buffers did. The early clock covers most of the macro's input hold.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gate, macro pin and pin location
set gates {}
foreach clock_pin $::macro_gate_pins {
  set gate [$clock_pin getInst]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  dict set gates [$gate getName] [list $gate $macro_pin $pin_x $pin_y]
}

# Mean register arrival at the slow corner, macros and these gates left out
set left_out $gates
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set left_out [$inst getName] 1
  }
}
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $left_out [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$sum / $count}]
set pin_target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]
puts [format "SRAM clock gates: register mean %.1f ps over %d clock pins, macro pin aim %.1f ps" \
  $register_mean $count $pin_target]

# Taps: nets reached from clk through buffers and an even number of inverters only
set candidates {}
set frontier [list [list [$block findNet clk] 0]]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net inverted
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      continue
    }
    set output_inverted [expr {$inverted ^ [get_property $lib_cell is_inverter]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [list [$output getNet] $output_inverted]
        if {!$output_inverted} {
          set driver [get_pins [$inst getName]/[[$output getMTerm] getName]]
          lassign [$inst getLocation] x y
          lappend candidates [list [$output getNet] [get_property $driver arrival_max_rise] $x $y]
        }
      }
    }
  }
}

# Gates beside their pins
dict for {name entry} $gates {
  lassign $entry gate macro_pin pin_x pin_y
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  dict set tap_targets $name [expr {$pin_target - $::env(MACRO_GATE_DELAY)}]
}
detailed_placement

# The tap is chosen by its driver's arrival and the gate's delay is known only once it is connected, so the
# choice is made five times, each shifted by the last miss, and the round with the smallest miss is kept. Only
# taps within SRAM_CLOCK_REACH count, and one micron of wire counts as 0.5 ps.
set best_taps {}
for {set round 0} {$round < 5} {incr round} {
  dict for {name entry} $gates {
    lassign $entry gate macro_pin
    lassign [$gate getLocation] gate_x gate_y
    set target [dict get $tap_targets $name]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$distance > $::env(SRAM_CLOCK_REACH)} {
        set cost [expr {$cost + 1e6}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect [lindex $best 1]
  }
  estimate_parasitics -placement
  dict for {name entry} $gates {
    lassign $entry gate macro_pin
    set pin [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    dict set tap_targets $name [expr {[dict get $tap_targets $name] - ($arrival - $pin_target)}]
    set miss [expr {abs($arrival - $pin_target)}]
    if {![dict exists $best_taps $name] || $miss < [lindex [dict get $best_taps $name] 0]} {
      dict set best_taps $name [list $miss [[$gate findITerm CLK] getNet]]
    }
    puts [format "SRAM clock gate round %d: %s at %.1f ps from %s, aim %.1f ps" $round [get_full_name $pin] \
      $arrival [[[$gate findITerm CLK] getNet] getName] $pin_target]
  }
}

dict for {name entry} $best_taps {
  set clock_pin [[lindex [dict get $gates $name] 0] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $entry 1]
}
estimate_parasitics -placement
dict for {name entry} $gates {
  lassign $entry gate macro_pin
  set pin [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
  puts [format "SRAM clock gate kept: %s at %.1f ps from %s, aim %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [[[$gate findITerm CLK] getNet] getName] $pin_target]
}

# Repairs must leave the gates as they are
dict for {name entry} $gates {
  set_dont_touch [get_cells $name]
}
