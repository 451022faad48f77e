# Port registers one tree level earlier. The compact tree is one level deeper than the released one, so without
# this its port registers were reached 6 to 20 ps later than in the released layout, which the core would see
# in the block's clock to output and hold figures.

set block [ord::get_db_block]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers behind the input ports and ahead of the output ports of the array, command and drain interfaces
set inputs [get_ports {arr_valid arr_overwrite arr_row[*] arr_data[*] cmd_valid cmd_data[*] drain_ready}]
set outputs [get_ports {arr_stall cmd_ready drain_valid drain_data[*]}]
set port_registers {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1000] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# The clock pin to move for each: the clock gate's, found through the buffers of its own tree, or the register's
set moves {}
foreach name [dict keys $port_registers] {
  set pin [[$block findInst $name] findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set move $pin
  set net [$pin getNet]
  while {[set driver [clock_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set move [$inst findITerm CLK]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set moves [[$move getInst] getName] $move
}

# A clock gate takes the net above its clock buffer. Ungated port registers sit in leaf clusters with other
# registers, and that net is a long trunk, so they get a copy of their leaf buffer fed from the net above the
# trunk's buffer and placed among them.
set moved 0
set leaf_groups {}
foreach name [dict keys $moves] {
  set pin [dict get $moves $name]
  set driver [clock_driver [$pin getNet]]
  if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
    puts "Port clock: $name from [$parent getName] instead of [[$pin getNet] getName]"
    $pin disconnect
    $pin connect $parent
    incr moved
  } else {
    dict lappend leaf_groups [[$driver getInst] getName] $pin
  }
}

set copies 0
foreach leaf_name [dict keys $leaf_groups] {
  set leaf [$block findInst $leaf_name]
  set trunk_driver [clock_driver [[$leaf findITerm A] getNet]]
  if {$trunk_driver eq ""} {
    continue
  }
  set source [[[$trunk_driver getInst] findITerm A] getNet]
  set pins [dict get $leaf_groups $leaf_name]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] "port_clock_buffer_$copies"]
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "port_clock_net_$copies"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    puts "Port clock: [[$pin getInst] getName] from [$net getName], fed by [$source getName], instead of [[$pin getNet] getName]"
    $pin disconnect
    $pin connect $net
    incr moved
  }
  incr copies
}
puts "Port clock: [dict size $port_registers] port registers, $moved clock pins moved, $copies leaf buffers copied"
