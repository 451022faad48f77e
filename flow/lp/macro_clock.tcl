# SRAM clock gates onto the built tree. Each gate is placed beside its macro's clock pin and fed, straight or
# through a delay cell, from the ungated tree net whose arrival puts that pin about MACRO_CLOCK_LEAD before the mean
# register arrival.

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
puts [format "SRAM clock gates: register mean %.1f ps over %d clock pins" $register_mean $count]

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

# Gates beside their pins, each with a delay cell of its own beside it. The cell is used or left out, and sized,
# with the choice of tap, so that the macro pin can be aimed finer than the tree's levels allow.
set delay_cells [lmap name $::env(MACRO_DELAY_CELLS) {[ord::get_db] findMaster $name}]
set pin_aim [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]
puts [format "SRAM clock gates: macro pin aim %.1f ps" $pin_aim]
dict for {name entry} $gates {
  lassign $entry gate macro_pin pin_x pin_y
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  set delay_cell [odb::dbInst_create $block [lindex $delay_cells 0] ${name}_delay]
  set delayed_net [odb::dbNet_create $block ${name}_delayed]
  $delayed_net setSigType CLOCK
  [$delay_cell findITerm Y] connect $delayed_net
  [$gate findITerm CLK] connect $delayed_net
  $delay_cell setLocation $pin_x $pin_y
  $delay_cell setPlacementStatus PLACED
  dict set gates $name [list $gate $macro_pin $pin_x $pin_y $delay_cell $delayed_net]
}
detailed_placement

proc macro_pin_arrival {macro_pin} {
  get_property [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]] arrival_max_rise
}

# A tap feeds the gate straight where master is empty, else through the delay cell made that master
proc connect_tap {gate delay_cell delayed_net net master} {
  set input [$delay_cell findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  if {$master eq ""} {
    $clock_pin connect $net
  } else {
    $delay_cell swapMaster $master
    $input connect $net
    $clock_pin connect $delayed_net
  }
}

# Delay of each cell and of the gate behind it, measured on every gate from a tap near its aim. A gate fed
# straight is counted with the gate delay behind the fastest cell.
dict for {name entry} $gates {
  lassign $entry gate macro_pin pin_x pin_y delay_cell delayed_net
  lassign [$delay_cell getLocation] cell_x cell_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $cell_x) + abs($y - $cell_y)) / double($dbu)}]
    set cost [expr {abs($arrival - ($pin_aim - $::env(MACRO_GATE_DELAY))) + ($distance > $::env(SRAM_CLOCK_REACH) ? 1e6 : 0)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  dict set calibration_taps $name [lindex $best 1]
}
set cell_delays {}
foreach master $delay_cells {
  dict for {name entry} $gates {
    lassign $entry gate macro_pin pin_x pin_y delay_cell delayed_net
    connect_tap $gate $delay_cell $delayed_net [dict get $calibration_taps $name] $master
  }
  estimate_parasitics -placement
  dict for {name entry} $gates {
    lassign $entry gate macro_pin pin_x pin_y delay_cell
    set tap [get_property [get_pins [$delay_cell getName]/A] arrival_max_rise]
    set gated [get_property [get_pins [$delay_cell getName]/Y] arrival_max_rise]
    dict set cell_delays $name [$master getName] [list [expr {$gated - $tap}] [expr {[macro_pin_arrival $macro_pin] - $gated}]]
    if {$master eq [lindex $delay_cells 0]} {
      dict set cell_delays $name "" [list 0.0 [expr {[macro_pin_arrival $macro_pin] - $gated}]]
    }
  }
}

# The predictions miss by up to 20 ps, mostly through the wire to a tap, so each gate's eight best predicted
# options are all tried and timed, all gates at once, and the option whose pin lands nearest the aim is kept. Only
# taps within SRAM_CLOCK_REACH of the cell count.
set options [concat [list ""] $delay_cells]
set trials {}
dict for {name entry} $gates {
  lassign $entry gate macro_pin pin_x pin_y delay_cell delayed_net
  lassign [$delay_cell getLocation] cell_x cell_y
  set predicted {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $cell_x) + abs($y - $cell_y)) / double($dbu)}]
    if {$distance > $::env(SRAM_CLOCK_REACH)} {
      continue
    }
    foreach master $options {
      set key [expr {$master eq "" ? "" : [$master getName]}]
      lassign [dict get $cell_delays $name $key] cell_delay gate_delay
      lappend predicted [list [expr {abs($arrival + $cell_delay + $gate_delay - $pin_aim)}] $net $master]
    }
  }
  dict set trials $name [lrange [lsort -real -index 0 $predicted] 0 7]
}

set best_choices {}
for {set trial 0} {$trial < 8} {incr trial} {
  dict for {name entry} $gates {
    lassign $entry gate macro_pin pin_x pin_y delay_cell delayed_net
    set option [lindex [dict get $trials $name] $trial]
    if {$option ne ""} {
      connect_tap $gate $delay_cell $delayed_net [lindex $option 1] [lindex $option 2]
    }
  }
  estimate_parasitics -placement
  dict for {name entry} $gates {
    lassign $entry gate macro_pin
    set option [lindex [dict get $trials $name] $trial]
    if {$option eq ""} {
      continue
    }
    lassign $option predicted net master
    set arrival [macro_pin_arrival $macro_pin]
    set miss [expr {abs($arrival - $pin_aim)}]
    if {![dict exists $best_choices $name] || $miss < [lindex [dict get $best_choices $name] 0]} {
      dict set best_choices $name [list $miss $net $master]
    }
    puts [format "SRAM clock gate trial %d: %s at %.1f ps from %s %s, aim %.1f ps" $trial \
      [get_full_name [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]] $arrival \
      [$net getName] [expr {$master eq "" ? "straight" : "through [$master getName]"}] $pin_aim]
  }
}

# The kept choice; a delay cell left out goes with its net
dict for {name choice} $best_choices {
  lassign [dict get $gates $name] gate macro_pin pin_x pin_y delay_cell delayed_net
  lassign $choice miss net master
  connect_tap $gate $delay_cell $delayed_net $net $master
  if {$master eq ""} {
    odb::dbInst_destroy $delay_cell
    odb::dbNet_destroy $delayed_net
    dict set gates $name [list $gate $macro_pin $pin_x $pin_y "" ""]
  }
}
estimate_parasitics -placement
dict for {name entry} $gates {
  lassign $entry gate macro_pin pin_x pin_y delay_cell
  set pin [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
  set tap [expr {$delay_cell eq "" ? [[$gate findITerm CLK] getNet] : [[$delay_cell findITerm A] getNet]}]
  puts [format "SRAM clock gate kept: %s at %.1f ps (slew %.1f ps) from %s %s, aim %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max] [$tap getName] \
    [expr {$delay_cell eq "" ? "straight" : "through [[$delay_cell getMaster] getName]"}] $pin_aim]
}

# Repairs must leave the gates and their delay cells as they are
dict for {name entry} $gates {
  set_dont_touch [get_cells $name]
  if {[lindex $entry 4] ne ""} {
    set_dont_touch [get_cells [[lindex $entry 4] getName]]
  }
}
