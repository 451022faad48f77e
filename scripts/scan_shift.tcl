# Gate netlist of a placed or routed DEF, for the scan and reset simulations

foreach name {DEF LEFS NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_shift: $name is not set"
  }
}
foreach file [concat $::env(DEF) $::env(LEFS)] {
  if {![file readable $file]} {
    error "scan_shift: cannot read $file"
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)
