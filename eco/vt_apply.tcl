# Writes the closed database with the swaps of the Vt recovery applied

read_db $::env(ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set file [open $::env(SWAPS)]
while {[gets $file line] >= 0} {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "Vt swap: $name is not a $from"
  }
  $inst swapMaster [$db findMaster $to]
  incr count
}
close $file
puts "Swapped $count cells"

write_db $::env(OUT)
