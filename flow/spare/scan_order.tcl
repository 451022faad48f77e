# Scan order by clock gate, then the spare flops are held. A held flop before the tree is built stops the tree
# builder, and one held before the chains are cut again could not take its new scan input.

source $::env(BASE_SCAN_ORDER_TCL)

set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "Spare flops held: $held"
