# Procedures of the INT8 range ECO

set ::added {}
set ::added_flops {}
set ::flop_groups {}
set ::reconnected {}
set ::removed {}
set ::touched {}
set ::cell_count 0
set ::net_count 0

# Lookup. Flattened names keep their brackets escaped in the database.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "INT8 ECO: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "INT8 ECO: [$inst getName]/$pin is open"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_new {inst} {
  return [expr {[$inst getName] in $::added}]
}

# Connections, with every net and old cell that they change
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  if {![is_new $inst]} {
    dict lappend ::reconnected [$inst getName] $pin
  }
}

proc new_net {} {
  incr ::net_count
  set net [odb::dbNet_create [ord::get_db_block] "eco_int8_net_$::net_count"]
  $net setSigType SIGNAL
  return $net
}

proc place_new {inst location} {
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  lappend ::added [$inst getName]
}

# A gate of the kit's RVT cells, placed near a point. Returns the net on its output.
proc add_gate {base pins location} {
  incr ::cell_count
  set master [[ord::get_db] findMaster "${base}_ASAP7_75t_R"]
  if {$master eq "NULL"} {
    error "INT8 ECO: no master ${base}_ASAP7_75t_R"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master "eco_int8_$::cell_count"]
  place_new $inst $location
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  set output [new_net]
  connect_pin $inst Y $output
  return $output
}

# True value of a flop whose cell has only QN
proc true_net {flop location} {
  return [add_gate INVx1 [list A [flop_output $flop]] $location]
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    connect_pin $inst QN $net
  }
  return $net
}

# Clock nets that reach flops under a gate (or under the clock port), with their driver's location
proc clock_leaves {source} {
  set block [ord::get_db_block]
  if {$source eq "clk"} {
    set start [[$block findBTerm clk] getNet]
  } else {
    set start [pin_net [find_inst $source] GCLK]
  }
  set leaves {}
  set pending [list $start]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr sinks
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$sinks > 0} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        error "INT8 ECO: clock net [$net getName] has flops but no driver"
      }
      lappend leaves [list $net [inst_center $driver]]
    }
  }
  if {![llength $leaves]} {
    error "INT8 ECO: no clock leaf under $source"
  }
  return $leaves
}

# A scan flop beside a like register, clocked from the nearest leaf of its stage's gate
proc add_flop {name sibling source} {
  set master [[ord::get_db] findMaster $::env(ECO_FLOP)]
  set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
  set location [$sibling getLocation]
  place_new $inst $location
  lappend ::added_flops $inst
  dict set ::flop_groups [$inst getName] [db_name $source]

  set here [inst_center $sibling]
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $source] {
    lassign $leaf net point
    set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  connect_pin $inst CLK $best
  connect_pin $inst SE [pin_net $sibling SE]
  return $inst
}

# Clock gate or port behind a flop, through the tree's buffers
proc clock_source {inst} {
  set net [pin_net $inst CLK]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      error "INT8 ECO: clock of [$inst getName] passes $master"
    }
    set net [pin_net $driver A]
  }
}

# Scan chains. A flop's scan source is found back from its SI pin through any buffers: another flop or a chain
# input. The order is read from the chains, each new flop goes in beside the nearest flop of its own clock group,
# and the order is cut into equal chains by the released rule. Links that are no longer wanted give their
# nets (with any hold buffers) to the flop that now needs that source.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
          return [list "scan_chain${chain}_in" [$iterm getNet]]
        }
      }
      error "INT8 ECO: scan net [$net getName] has no driver"
    }
    if {[regexp {^scan_chain([0-9]+)_in_buffer$} [$driver getName] -> chain]} {
      return [list "scan_chain${chain}_in" [$iterm getNet]]
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list [$driver getName] [$iterm getNet]]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "INT8 ECO: scan link into [[$iterm getInst] getName] passes $master"
    }
    set net [pin_net $driver A]
  }
  return [list "" "NULL"]
}

proc distance {a b} {
  lassign [[[ord::get_db_block] findInst $a] getLocation] x0 y0
  lassign [[[ord::get_db_block] findInst $b] getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {[string match scan_chain*_in_buffer [$inst getName]] || [llength [[pin_net $inst A] getBTerms]]} {
      return
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      touch $net
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
    set input [pin_net $inst A]
    touch $input
    lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc restitch_scan_chains {inserted} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)

  # Current links
  set successor {}
  set link_net {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_new $inst]} {
      continue
    }
    lassign [scan_source [$inst findITerm SI]] source net
    if {$source eq ""} {
      error "INT8 ECO: [$inst getName] has no scan source"
    }
    if {[dict exists $successor $source]} {
      error "INT8 ECO: $source feeds two scan inputs"
    }
    dict set successor $source [$inst getName]
    dict set link_net [$inst getName] $net
    lappend flops [$inst getName]
  }

  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set name [dict get $successor "scan_chain${chain}_in"]
    set length 0
    while 1 {
      lappend order $name
      incr length
      if {![dict exists $successor $name]} {
        break
      }
      set name [dict get $successor $name]
    }
    puts "Scan chain $chain before: $length flops"
  }
  if {[llength $order] != [llength $flops]} {
    error "INT8 ECO: the chains hold [llength $order] of [llength $flops] scan flops"
  }

  # Clock groups of the old flops
  set group {}
  foreach name $order {
    dict set group $name [clock_source [$block findInst $name]]
  }

  # New flops into their groups
  foreach inst $::added_flops {
    set name [$inst getName]
    set source [dict get $::flop_groups $name]
    set best -1
    set best_cost 0
    for {set i 0} {$i < [llength $order]} {incr i} {
      set previous [lindex $order $i]
      if {![dict exists $group $previous] || [dict get $group $previous] ne $source} {
        continue
      }
      set cost [distance $previous $name]
      if {$i + 1 < [llength $order]} {
        set next [lindex $order [expr {$i + 1}]]
        set cost [expr {$cost + [distance $name $next] - [distance $previous $next]}]
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    if {$best < 0} {
      error "INT8 ECO: no scan flop under $source for $name"
    }
    set order [linsert $order [expr {$best + 1}] $name]
    dict set group $name $source
    puts "Scan insert: $name after [lindex $order $best] in group $source"
  }

  # Wanted sources by the released rule
  set count [llength $order]
  set wanted {}
  set last {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set end [expr {($chain + 1) * $count / $chains - 1}]
    dict set wanted [lindex $order $first] "scan_chain${chain}_in"
    for {set i [expr {$first + 1}]} {$i <= $end} {incr i} {
      dict set wanted [lindex $order $i] [lindex $order [expr {$i - 1}]]
    }
    lappend last [lindex $order $end]
    puts "Scan chain $chain after: [expr {$end - $first + 1}] flops"
  }

  # Stale links give up their nets
  set spare {}
  set changed {}
  set current_source {}
  dict for {source target} $successor {
    dict set current_source $target $source
  }
  foreach name $order {
    set want [dict get $wanted $name]
    if {[dict exists $current_source $name] && [dict get $current_source $name] eq $want} {
      continue
    }
    lappend changed $name
    if {[dict exists $current_source $name]} {
      set inst [$block findInst $name]
      set iterm [$inst findITerm SI]
      dict set spare [dict get $current_source $name] [$iterm getNet]
      $iterm disconnect
      touch [dict get $link_net $name]
      dict lappend ::reconnected $name SI
    }
  }

  foreach name $changed {
    set want [dict get $wanted $name]
    set inst [$block findInst $name]
    if {[dict exists $spare $want]} {
      set net [dict get $spare $want]
      dict unset spare $want
    } elseif {[string match scan_chain*_in $want]} {
      error "INT8 ECO: no free net from $want for $name"
    } else {
      set net [flop_output [$block findInst $want]]
    }
    connect_pin $inst SI $net
  }
  dict for {source net} $spare {
    remove_unloaded $net
  }

  # Chain ends to their output gates. The gates stand at the west edge, so a buffer beside the new end flop
  # keeps the long wire off its functional output.
  for {set chain 0} {$chain < $chains} {incr chain} {
    set gate [find_inst "scan_chain${chain}_out_gate"]
    set end [$block findInst [lindex $last $chain]]
    set old [pin_net $gate A]
    if {[lindex [scan_source [$gate findITerm A]] 0] ne [$end getName]} {
      set output [add_gate $::env(ECO_SCAN_END_BUFFER) [list A [flop_output $end]] [inst_center $end]]
      connect_pin $gate A $output
      remove_unloaded $old
    }
  }
  puts "Scan inputs reconnected: [llength $changed], of them new flops: $inserted"
}

# Legal sites for the new cells, with every old cell locked
proc legalize_new_cells {old_status} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $old_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $old_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $old_status [$inst getName]]
    }
  }
  check_placement -verbose
}

proc remove_fillers_by_name {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER_* [$inst getName]] && ([string match DECAP* $master] || [string match FILLER* $master])} {
      lassign [$inst getLocation] x y
      lappend fillers [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $fillers
}

# Old fillers clear of the new cells return under their own names; the gaps get new ones
proc restore_fillers {fillers masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set boxes {}
  foreach name $::added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master x y orient status
    set cell [$db findMaster $master]
    set x1 [expr {$x + [$cell getWidth]}]
    set y1 [expr {$y + [$cell getHeight]}]
    set clear 1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr restored
    } else {
      lappend ::removed [list $name $master]
    }
  }
  filler_placement -prefix eco_int8_fill_ $masters
  set new_fillers 0
  foreach inst [$block getInsts] {
    if {[string match eco_int8_fill_* [$inst getName]]} {
      lappend ::added [$inst getName]
      incr new_fillers
    }
  }
  puts "Fillers restored: $restored, new: $new_fillers"
}

# Hold repair at the fast corner on the pins that the ECO connected. A delay cell goes in front of the pin alone,
# so no other load of its net moves.
proc repair_new_hold {margin} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $::added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend pins [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  dict for {name names} $::reconnected {
    foreach pin [lsort -unique $names] {
      if {$pin ni {QN Y CLK}} {
        lappend pins [list [$block findInst $name] $pin]
      }
    }
  }
  set inserted 0
  set worst ""
  foreach entry $pins {
    lassign $entry inst pin
    for {set round 0} {$round < 8} {incr round} {
      set slack [get_property [get_pins "[$inst getName]/$pin"] slack_min]
      if {$slack >= $margin} {
        break
      }
      set net [[$inst findITerm $pin] getNet]
      set output [add_gate $::env(ECO_HOLD_CELL) [list A $net] [inst_center $inst]]
      connect_pin $inst $pin $output
      incr inserted
    }
    if {$slack < $margin} {
      puts [format "Hold: %s/%s left at %.1f ps" [$inst getName] $pin $slack]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "Hold cells on new and reconnected pins: %d, worst slack there %.1f ps at the fast corner" \
    $inserted $worst]
}

proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

proc touched_nets {} {
  set nets {}
  dict for {name flag} $::touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Setup endpoints below the target get faster Vt on their worst path, new cells first
proc faster_master {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string map [list $from $to] $master]
    }
  }
  return ""
}

set ::vt_swaps {}
proc recover_setup {target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set corner [sta::find_corner slow]
  for {set round 0} {$round < 200} {incr round} {
    set paths [find_timing_paths -path_delay max -corner $corner -slack_max $target -group_path_count 1]
    if {![llength $paths]} {
      break
    }
    set path [lindex $paths 0]
    set best ""
    set best_delay 0
    set previous_arrival 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$arrival - $previous_arrival}]
      set previous_arrival $arrival
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_property $pin instance]]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set faster [faster_master [[$inst getMaster] getName]]
      if {$faster eq "" || [$db findMaster $faster] eq "NULL" || [string match SDFH* $faster]} {
        continue
      }
      set weight [expr {[is_new $inst] ? 2.0 * $delay : $delay}]
      if {$best eq "" || $weight > $best_delay} {
        set best $inst
        set best_delay $weight
      }
    }
    if {$best eq ""} {
      puts "Setup: no faster cell left on the path to [get_full_name [get_property $path endpoint]]"
      break
    }
    set from [[$best getMaster] getName]
    set to [faster_master $from]
    $best swapMaster [$db findMaster $to]
    lappend ::vt_swaps [list [$best getName] $from $to]
  }
  puts [format "Setup after %d Vt swaps: worst %.1f ps" [llength $::vt_swaps] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

proc report_changes {file} {
  set out [open $file w]
  set block [ord::get_db_block]
  foreach name $::added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      puts $out "added $name [[$inst getMaster] getName]"
    }
  }
  foreach entry $::removed {
    puts $out "removed [lindex $entry 0] [lindex $entry 1]"
  }
  dict for {name pins} $::reconnected {
    if {[$block findInst $name] ne "NULL"} {
      puts $out "reconnected $name [lsort -unique $pins]"
    }
  }
  foreach swap $::vt_swaps {
    puts $out "resized [join $swap]"
  }
  foreach net [touched_nets] {
    puts $out "net [$net getName]"
  }
  close $out
}
