# Scan stitching by location after global placement. The scan flops are cut into bands of equal count from south to north,
# and chain i runs east along the lower half of band i and back west along the upper half, so it starts and ends near its
# pins on the west edge. Each chain gets a buffer at its input and an AND with scan_en and a buffer at its output, and the tie that held
# scan_out low is removed. The AND keeps scan_out low in functional mode, as the RTL has it, because a chain ends on
# datapath flops that are not reset and would otherwise leave scan_out unknown after reset.

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
set scan_en_net [[$block findBTerm scan_en] getNet]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  return $net
}

proc add_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Removes the cells that drove a net before it was taken over, back through buffers to their tie cell.
proc remove_dead_drivers {inst} {
  while {$inst ne "NULL"} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        foreach other [$input getITerms] {
          if {[$other isOutputSignal]} { set next [$other getInst] }
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set inst $next
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [lmap entry [concat $east $west] { lindex $entry 0 }]

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [port_net $scan_in]
  set si_net [odb::dbNet_create $block "scan_chain${chain}_in"]
  add_buffer $buffer_master "scan_chain${chain}_in_buffer" $in_net $si_net [[$block getCoreArea] xMin] [[$scan_in getBBox] yMin]
  [[lindex $order 0] findITerm SI] connect $si_net

  # Flop to flop
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}]]
    [[lindex $order $i] findITerm SI] connect [output_net $previous QN]
  }

  # Chain output: take scan_out over from its tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [port_net $scan_out]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
      $iterm disconnect
      remove_dead_drivers $old_driver
    }
  }
  set gated_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  set gate [odb::dbInst_create $block $gate_master "scan_chain${chain}_out_gate"]
  [$gate findITerm A] connect [output_net [lindex $order end] QN]
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gated_net
  $gate setLocation [[$block getCoreArea] xMin] [[$scan_out getBBox] yMin]
  $gate setPlacementStatus PLACED
  add_buffer $buffer_master "scan_chain${chain}_out_buffer" $gated_net $out_net \
    [[$block getCoreArea] xMin] [[$scan_out getBBox] yMin]

  puts "Scan chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}

global_connect
