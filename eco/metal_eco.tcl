# Metal-only ECO, first session: the netlist edits on the base database, written as the patched DEF for the
# scratch routing. Nets that lose a pin lose their wiring here, and so do nets left with no pin at all.

read_db $::env(ODB)
source $::env(METAL_EDITS)

set block [ord::get_db_block]
set file [open $::env(METAL_CHANGES)]
set emptied 0
while {[gets $file line] >= 0} {
  lassign $line kind name
  if {$kind ne "rerouted"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal ECO: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
close $file
puts "Metal ECO: $emptied nets left without pins removed"

if {[info exists ::env(PATCHED_DEF)]} {
  write_def $::env(PATCHED_DEF)
}
if {[info exists ::env(NETLIST)]} {
  write_db $::env(OUT)
  write_verilog $::env(NETLIST)
}
