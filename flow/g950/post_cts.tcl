# After the clock tree, 950 MHz grade: the 850 MHz hook (SRAM clocks, constraints with the built tree, scan
# order, functional repair), then the arr_stall register's clock, then shift-mode hold repair

source $::env(BASE_POST_CTS_TCL)

# The arr_stall register drives the port through one inverter and the port buffer, so its clock arrival comes
# straight off the 333 ps that the array budget leaves. It takes its clock from the tree level above its leaf
# buffer, about 30 ps earlier, which its input paths can spare (over 200 ps of setup slack at SS). Hold into it is
# repaired again below.
set block [ord::get_db_block]
set stall_register [lindex [get_cells -filter "is_sequential == true" {u_input.arr_stall*}] 0]
set clock_pin [[$block findInst [get_full_name $stall_register]] findITerm CLK]
set leaf_net [$clock_pin getNet]
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}
set parent_net [[$leaf_buffer findITerm A] getNet]
$clock_pin disconnect
$clock_pin connect $parent_net
puts "arr_stall register clocked from [$parent_net getName] instead of [$leaf_net getName]"
estimate_parasitics -placement
report_clock_latency -include_internal_latency
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

source $::env(SHIFT_HOLD_TCL)
shift_hold_repair placement
