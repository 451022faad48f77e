# After the clock tree: SRAM clock pins onto the register tree, constraints with the built tree, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register arrival at the slow corner, the SRAMs left out
set srams {}
foreach iterm $::sram_clock_pins {
  dict set srams [[$iterm getInst] getName] 1
}
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $srams [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$sum / $count}]

# Each SRAM gets a clock buffer of its own beside its clock pins (50 fF together), fed from the nearest ungated
# tree net, so that the pins switch about SRAM_CLOCK_LEAD before that mean. The early clock covers most of the
# macro's input hold. Only buffers and an even number of inverters lie between clk and such a net.
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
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

set sram_pins {}
foreach iterm $::sram_clock_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_pins {
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set buffer_net [odb::dbNet_create $block ${name}_clock]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $buffer_net
  }
  dict set sram_buffers $name [list $buffer $pin_x $pin_y [expr {$register_mean - $lead - $::env(SRAM_CLOCK_BUFFER_DELAY)}]]
}

# The net is chosen by its driver's arrival, and the buffer's own delay is only known once it drives the pins,
# so the choice is made five times, each time shifted by the last miss.
set pin_target [expr {$register_mean - $lead}]
for {set round 0} {$round < 5} {incr round} {
  dict for {name entry} $sram_buffers {
    lassign $entry buffer pin_x pin_y target
    set best ""
    # Only nets driven from within SRAM_CLOCK_REACH count, so that no long wire loads the upper tree levels.
    # One micron of wire counts as 0.5 ps of arrival.
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$distance > $::env(SRAM_CLOCK_REACH)} {
        set cost [expr {$cost + 1e6}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 1]
  }
  if {$round == 0} {
    detailed_placement
  }
  estimate_parasitics -placement
  dict for {name entry} $sram_buffers {
    lassign $entry buffer pin_x pin_y target
    set pin [get_pins $name/[[[lindex [dict get $sram_pins $name] 0] getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    dict set sram_buffers $name [list $buffer $pin_x $pin_y [expr {$target - ($arrival - $pin_target)}]]
    puts [format "SRAM clock round %d: %s at %.1f ps from %s, aim %.1f ps" $round $name $arrival \
      [[[$buffer findITerm A] getNet] getName] $pin_target]
  }
}

# Repairs would size the buffers down, since they are no part of the built tree.
dict for {name entry} $sram_buffers {
  set_dont_touch [get_cells [[lindex $entry 0] getName]]
}

# Constraints again with the tree built, so that port budgets count from the real clock arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Scan chains in clock gate order, then buffers where a link between gates runs long
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency
report_tns
report_wns
report_worst_slack -min
