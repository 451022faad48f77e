# INT8 range ECO: netlist edits on the released database

# Configuration: staging copy
set flop_master $::env(ECO_FLOP)
set command_prefix u_command
set relu_flop [find_inst "$command_prefix.staging_relu\$_DFFE_PP_"]
set relu_select [net_driver [pin_net $relu_flop D]]
if {![string match AO32* [[$relu_select getMaster] getName]]} {
  error "INT8 ECO: staging_relu is loaded by [[$relu_select getMaster] getName], not an AO32"
}
set load_enable [pin_net $relu_select A1]
set hold_enable [pin_net $relu_select B2]
set relu_value [net_driver [pin_net $relu_select A2]]
set not_reset ""
foreach pin {A B} {
  set net [pin_net $relu_value $pin]
  set source [net_driver $net]
  if {[string match INV* [[$source getMaster] getName]] &&
      [[net_driver [pin_net $source A]] getName] eq [db_name "$command_prefix.command\[1\]\$_DFF_P_"]} {
    continue
  }
  set not_reset $net
}
if {$not_reset eq ""} {
  error "INT8 ECO: no reset term beside command bit 1 at [$relu_value getName]"
}

set command_bit [find_inst "$command_prefix.command\[2\]\$_DFF_P_"]
set here [inst_center $relu_flop]
set command_bit_true [true_net $command_bit $here]
set staging_value [add_gate AND2x2 [list A $command_bit_true B $not_reset] $here]
set staging_flop [add_flop "$command_prefix.staging_range\$_DFFE_PP_" $relu_flop "clk"]
set staging_true [add_gate INVx1 [list A [flop_output $staging_flop]] $here]
set staging_next [add_gate AO22x1 [list A1 $load_enable A2 $staging_value B1 $hold_enable B2 $staging_true] $here]
connect_pin $staging_flop D $staging_next

# Tile and drain copies
set copy_outputs {}
for {set buffer 0} {$buffer < 2} {incr buffer} {
  set prefix "$command_prefix.g_copy\[$buffer\]"
  set tile_relu [find_inst "$prefix.tile_relu\$_DFF_P_"]
  set tile_flop [add_flop "$prefix.tile_range\$_DFF_P_" $tile_relu "$prefix.u_tile_gate.u_icg"]
  connect_pin $tile_flop D $staging_true

  set copy_relu [find_inst "$prefix.copy_relu\$_DFF_P_"]
  set copy_flop [add_flop "$prefix.copy_range\$_DFF_P_" $copy_relu "$prefix.u_drain_gate.u_icg"]
  connect_pin $copy_flop D [add_gate INVx1 [list A [flop_output $tile_flop]] [inst_center $copy_relu]]
  lappend copy_outputs [flop_output $copy_flop]
}

# Lane entry select: the drain copy of the buffer that the lanes read
set buffer_flop [find_inst "lane_buffer\$_DFFE_PP_"]
set here [inst_center [find_inst "g_lane\[0\].u_lane.entry_fp\$_DFF_P_"]]
set buffer_true [true_net $buffer_flop $here]
set lane_range [add_gate AOI22x1 [list A1 $buffer_true A2 [lindex $copy_outputs 1] \
  B1 [flop_output $buffer_flop] B2 [lindex $copy_outputs 0]] $here]

# Lanes
for {set lane 0} {$lane < 4} {incr lane} {
  set prefix "g_lane\[$lane\].u_lane"
  set entry_flop [add_flop "$prefix.entry_range\$_DFF_P_" [find_inst "$prefix.entry_fp\$_DFF_P_"] \
    "$prefix.u_entry_gate.u_icg"]
  connect_pin $entry_flop D $lane_range

  set product_fp [find_inst "$prefix.product_fp\$_DFF_P_"]
  set product_flop [add_flop "$prefix.product_range\$_DFF_P_" $product_fp "$prefix.u_product_gate.u_icg"]
  connect_pin $product_flop D [add_gate INVx1 [list A [flop_output $entry_flop]] [inst_center $product_fp]]

  set sum_fp [find_inst "$prefix.sum_fp\$_DFF_P_"]
  set sum_flop [add_flop "$prefix.sum_range\$_DFF_P_" $sum_fp "$prefix.u_sum_gate.u_icg"]
  connect_pin $sum_flop D [add_gate INVx1 [list A [flop_output $product_flop]] [inst_center $sum_fp]]

  # Result bit 0
  set result {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend result [pin_net [find_inst "$prefix.out_result\[$bit\]\$_DFF_P_"] D]
  }
  set bit_zero [find_inst "$prefix.out_result\[0\]\$_DFF_P_"]
  set here [inst_center $bit_zero]
  set range_true [add_gate INVx1 [list A [flop_output $sum_flop]] $here]
  set low_high [add_gate AND3x1 [list A [lindex $result 7] B $range_true C [flop_output $sum_fp]] $here]
  set low_lower [add_gate NOR3x1 [list A [lindex $result 1] B [lindex $result 2] C [lindex $result 3]] $here]
  set low_upper [add_gate NOR3x1 [list A [lindex $result 4] B [lindex $result 5] C [lindex $result 6]] $here]
  set bit_zero_next [add_gate AO31x2 [list A1 $low_lower A2 $low_upper A3 $low_high B [lindex $result 0]] $here]
  connect_pin $bit_zero D $bit_zero_next
}

# Scan chains cut again by the released rule
restitch_scan_chains [llength $::added_flops]
