# Before the clock tree: the released settings, then the SRAM clock gates set aside

source $::env(BASE_PRE_CTS_TCL)

# The tree builder would balance these gates like registers, which puts each macro pin a gate delay after the
# register mean. Their clock pins leave clk now and are hung on the tree afterwards (flow/lp/macro_clock.tcl).
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ::macro_gate_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set drives_macro 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  set clock_pin [$inst findITerm CLK]
  if {$drives_macro && [$clock_pin getNet] eq $clock_net} {
    $clock_pin disconnect
    lappend ::macro_gate_pins $clock_pin
  }
}
puts "Clock tree: [llength $::macro_gate_pins] SRAM clock gates set aside"
