# Scan chain order by clock gate, once the clock tree is built
#
# A scan link between flops under different clock gates often sees the capture clock later than the launch clock,
# and hold repair then pads it with delay cells that serve no function. We keep the chains that the placement hook
# stitched (their ports, buffers and output gates) and only reconnect the SI pins. The flops are grouped by the gate
# that clocks them, the groups are visited from the latest mean clock arrival to the earliest, so that every step
# between groups goes to an earlier clock, and each group is walked by location. The sequence is then cut into
# chains of equal length.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Clock gate or clock port behind a register's clock pin, through the tree's buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [[$net getBTerms] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      error "scan order: clock pin [[$iterm getInst] getName] is driven by $master"
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  error "scan order: no clock source behind [[$iterm getInst] getName]"
}

# Flops by gate, with their clock arrival at the slow corner
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lassign [$inst getLocation] x y
  dict lappend groups $source [list $inst $x $y $arrival]
}

set ranked {}
dict for {source members} $groups {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 3]}]
  }
  lappend ranked [list $source [expr {$sum / [llength $members]}] $members]
}
set ranked [lsort -real -decreasing -index 1 $ranked]

# The next group is the nearest among those whose mean arrival lies within SCAN_ORDER_WINDOW of the latest one
# left, so a step between groups never goes to a clock more than that much later.
proc centroid {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

set window [expr {$::env(SCAN_ORDER_WINDOW)}]
set left $ranked
set ranked {}
set here [list 0 0]
while {[llength $left]} {
  set latest [lindex [lindex $left 0] 1]
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $left]} {incr i} {
    set entry [lindex $left $i]
    if {[lindex $entry 1] < $latest - $window} {
      break
    }
    lassign [centroid [lindex $entry 2]] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  set entry [lindex $left $best]
  lappend ranked $entry
  set here [centroid [lindex $entry 2]]
  set left [lreplace $left $best $best]
}

# Each group is walked in strips across its longer side, alternately one way and back. A strip is about
# sqrt(2 A / n) wide for n flops over an area A, which keeps the walk near its shortest, and at least two rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set order {}
set position [list 0 0]
foreach entry $ranked {
  lassign $entry source mean members
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$width >= $height} {
    set along 1
    set across 2
  } else {
    set along 2
    set across 1
  }
  set strip [expr {max(2 * $row_height, int(sqrt(2.0 * $width * $height / [llength $members])))}]
  set strips {}
  foreach member $members {
    dict lappend strips [expr {[lindex $member $across] / $strip}] $member
  }
  set keys [lsort -integer [dict keys $strips]]
  if {abs([lindex $position [expr {$across - 1}]] - [lindex [lindex [dict get $strips [lindex $keys end]] 0] $across]) <
      abs([lindex $position [expr {$across - 1}]] - [lindex [lindex [dict get $strips [lindex $keys 0]] 0] $across])} {
    set keys [lreverse $keys]
  }
  set first [lsort -integer -index $along [dict get $strips [lindex $keys 0]]]
  set forward [expr {abs([lindex $position [expr {$along - 1}]] - [lindex [lindex $first 0] $along]) <=
    abs([lindex $position [expr {$along - 1}]] - [lindex [lindex $first end] $along])}]
  foreach key $keys {
    if {$forward} {
      set strip_members [lsort -integer -index $along [dict get $strips $key]]
    } else {
      set strip_members [lsort -integer -decreasing -index $along [dict get $strips $key]]
    }
    foreach member $strip_members {
      lappend order [lindex $member 0]
    }
    set forward [expr {!$forward}]
    set position [lrange [lindex $strip_members end] 1 2]
  }
  puts [format "Scan order: %-40s %5d flops, mean clock arrival %.1f ps" $source [llength $members] $mean]
}

# Length of the links, from each flop back through any buffers to the flop that drives its scan input
proc link_length {block} {
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [string match SDFH* [[$driver getMaster] getName]]} {
        break
      }
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$driver ne "NULL" && [string match SDFH* [[$driver getMaster] getName]]} {
      lassign [$driver getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return $total
}

set before [link_length $block]

# New links. What fed only an old link (a flop output net, or buffers that placement put on a long link) goes with it.
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![string match scan_chain* [$net getName]]} {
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
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set count [llength $order]
foreach inst $order {
  set si [$inst findITerm SI]
  set old [$si getNet]
  $si disconnect
  remove_unloaded $old
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $order $first $last]

  [[lindex $members 0] findITerm SI] connect [$block findNet "scan_chain${chain}_in"]
  for {set i 1} {$i < [llength $members]} {incr i} {
    [[lindex $members $i] findITerm SI] connect [flop_output [lindex $members [expr {$i - 1}]]]
  }

  set gate_input [[$block findInst "scan_chain${chain}_out_gate"] findITerm A]
  set old [$gate_input getNet]
  $gate_input disconnect
  remove_unloaded $old
  $gate_input connect [flop_output [lindex $members end]]
  puts "Scan chain $chain: [llength $members] flops in clock order"
}

set after [link_length $block]
puts [format "Scan links: %.0f um flop to flop before the reorder, %.0f um after" [expr {double($before) / $dbu}] \
  [expr {double($after) / $dbu}]]
