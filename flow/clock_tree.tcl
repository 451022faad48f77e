# Before the clock tree: clock wire values, trunk layers, and the SRAM clock pins set aside

# The platform's clock wire estimate (51 ohm/um) suits the lower layers. Our upper tree levels route on M6 and M7
# and the leaves mostly on M5 and below, so the estimate takes M6 for horizontal and M5 for vertical wire.
set_wire_rc -clock -layers {M6 M5}
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers.
# Their clock pins leave clk now and join the register tree after it is built (flow/post_cts.tcl).
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend ::sram_clock_pins $iterm
    }
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins set aside"
