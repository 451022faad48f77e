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

# Each group is walked in rows of flops two cell rows high, alternately east and west, starting at the end nearer
# to where the last group ended.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order {}
set last_x 0
foreach entry $ranked {
  lassign $entry source mean members
  set rows {}
  foreach member $members {
    dict lappend rows [expr {[lindex $member 2] / $band}] $member
  }
  set keys [lsort -integer [dict keys $rows]]
  set east [expr {$last_x < ([[$block getDieArea] xMax] / 2)}]
  foreach key $keys {
    if {$east} {
      set row [lsort -integer -index 1 [dict get $rows $key]]
    } else {
      set row [lsort -integer -decreasing -index 1 [dict get $rows $key]]
    }
    foreach member $row {
      lappend order [lindex $member 0]
    }
    set east [expr {!$east}]
    set last_x [lindex [lindex $row end] 1]
  }
  puts [format "Scan order: %-40s %5d flops, mean clock arrival %.1f ps" $source [llength $members] $mean]
}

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
