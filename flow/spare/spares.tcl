# Spare cells, created after global placement and before the scan chains are stitched. Each group is placed
# around the centre of the registers of the logic that it serves, and legalized with the rest.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Masters by kind, all LVT
set masters {
  flop SDFHx1_ASAP7_75t_L
  inverter INVx2_ASAP7_75t_L
  buffer BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  nand4 NAND4xp25_ASAP7_75t_L
  nor4 NOR4xp25_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
}

# Plan
set plan {}
set kinds {}
set file [open $::env(SPARE_PLAN)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[lindex $line 0] eq "region"} {
    set kinds [lrange $line 1 end]
    continue
  }
  if {[llength $line] != [llength $kinds] + 1} {
    error "spares: bad plan line: $line"
  }
  dict set plan [lindex $line 0] [lrange $line 1 end]
}
close $file
if {$kinds ne [dict keys $masters]} {
  error "spares: plan columns $kinds, expected [dict keys $masters]"
}

# Region of a register, from its name
proc spare_region {name} {
  if {[regexp {^u_(command|control)\.} $name]} {
    return command
  }
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.out_result\[} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_drain_port\.drain_data\[([0-9]+)\]} $name -> bit]} {
    return lane[expr {$bit / 16}]
  }
  if {[regexp {^u_drain_port\.} $name] && ![regexp {^u_drain_port\.g_slot} $name]} {
    return port
  }
  if {[regexp {^u_input\.(port|queue0|queue1)_data\[([0-9]+)\]} $name -> kind bit]} {
    return north[expr {$bit / 32}]
  }
  if {[regexp {^g_column\[([0-9]+)\]\.} $name -> column]} {
    return channel[expr {$column / 2}]
  }
  return ""
}

# Centre of each region's registers
set sums {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set region [spare_region [string map {\\ {}} [$inst getName]]]
  if {$region eq "" || ![dict exists $plan $region]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $sums $region]} {
    dict set sums $region {0 0 0}
  }
  lassign [dict get $sums $region] sum_x sum_y count
  dict set sums $region [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set pitch_x [expr {round(1.08 * $dbu)}]

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set created 0
dict for {region counts} $plan {
  if {![dict exists $sums $region]} {
    error "spares: no registers found for region $region"
  }
  lassign [dict get $sums $region] sum_x sum_y count
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]

  # Names in plan order, ties last
  set cells {}
  foreach kind [dict keys $masters] number $counts {
    for {set i 0} {$i < $number} {incr i} {
      lappend cells [list $kind "spare_${region}_${kind}$i"]
    }
  }

  # A small grid around the centre, two cells per micron of row, for the legalizer to settle
  set total [llength $cells]
  set columns [expr {int(ceil(sqrt($total * 2.0)))}]
  set rows [expr {int(ceil(double($total) / $columns))}]
  set index 0
  foreach entry $cells {
    lassign $entry kind name
    set master [$db findMaster [dict get $masters $kind]]
    if {$master eq "NULL"} {
      error "spares: no master [dict get $masters $kind]"
    }
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {$center_x + ($index % $columns - $columns / 2) * $pitch_x}]
    set y [expr {$center_y + ($index / $columns - $rows / 2) * $row_height}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend group($region,$kind) $inst
    incr index
    incr created
  }

  # Tie nets, shared round robin by the group's cells
  set tie_nets {}
  foreach tie $group($region,tie) {
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
  }
  set next 0
  foreach kind [dict keys $masters] {
    if {$kind eq "tie" || ![info exists group($region,$kind)]} {
      continue
    }
    foreach inst $group($region,$kind) {
      set net [lindex $tie_nets [expr {$next % [llength $tie_nets]}]]
      incr next
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_en_net
        continue
      }
      foreach pin [input_pins [$inst getMaster]] {
        [$inst findITerm $pin] connect $net
      }
    }
  }

  # Repair must neither size nor remove the gates and ties, nor buffer the tie nets. The flops stay free until
  # the clock tree is built.
  foreach kind [dict keys $masters] {
    if {$kind eq "flop" || ![info exists group($region,$kind)]} {
      continue
    }
    foreach inst $group($region,$kind) {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts [format "Spares %s: %d cells around (%.2f, %.2f) from %d registers" $region $total \
    [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] $count]
}
puts "Spares: $created cells"
