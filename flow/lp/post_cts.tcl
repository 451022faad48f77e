# After the clock tree: one root buffer, port registers one level earlier, the SRAM clock gates onto the tree, the
# 850 MHz hook, then shift-mode hold repair

# One root buffer at the clock port. The tree builder can split the clock at the port into two top buffers, whose
# difference then follows the slew that the chip brings to clk; the block's timing view prices that at the Liberty's
# top slew (run r38). Behind one buffer both halves see the same edge, as in release 1.4.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set clock_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clock_loads $iterm
  }
}
if {[llength $clock_loads] > 1} {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clkbuf_root_clk]
  set root_net [odb::dbNet_create $block clknet_root_clk]
  $root_net setSigType CLOCK
  foreach iterm $clock_loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $root_net
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  $root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  $root setPlacementStatus PLACED
  detailed_placement
  puts "Clock root: clkbuf_root_clk ($::env(CLOCK_ROOT_BUFFER)) drives the [llength $clock_loads] cells on clk"
}

source $::env(PORT_CLOCK_TCL)

source $::env(MACRO_CLOCK_TCL)

# No macro pin sits on clk here, so the released hook has no SRAM buffer to place
set sram_buffers {}
source $::env(LP_BASE_POST_CTS_TCL)

source $::env(SHIFT_HOLD_TCL)
shift_hold_repair placement
