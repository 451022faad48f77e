# Netlist of a layout database for eqcheck, without the scan outputs, which the RTL ties low

read_db $::env(ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
