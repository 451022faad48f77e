# INT8 range ECO on the released database
#
# SET_MODE bit 2 is staged, copied into the tile and drain copies and carried through the lane stages beside the
# FP flag. At each lane's result register, bit 0 takes the old input OR (range AND INT tile AND low byte 0x80),
# which turns -128 into -127 and leaves every other result alone. New flops are scan flops on their stage's
# gated clock, inserted into the scan order within their gate's group, and the order is cut again into equal
# chains. Every unchanged cell stays where it is, and only nets whose pins changed are routed again.

source $::env(ECO_HELPERS)

# Libraries and database
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# Fillers out, kept by name so that those clear of the new cells go back where they were
set fillers [remove_fillers_by_name]
puts "Fillers removed: [llength $fillers]"

# Old cells stay put
set old_status {}
foreach inst [$block getInsts] {
  dict set old_status [$inst getName] [$inst getPlacementStatus]
}

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

source $::env(ECO_EDITS)

# New cells to legal sites, everything else locked
legalize_new_cells $old_status
write_db $::env(OUT_DIR)/int8_1_placed.odb

global_route -end_incremental
estimate_parasitics -global_routing

# Hold on the new and reconnected nets at the fast corner
global_route -start_incremental
repair_new_hold $::env(ECO_HOLD_MARGIN)
legalize_new_cells $old_status

# Fillers back, then the changed nets routed again from scratch
restore_fillers $fillers $::env(FILL_CELLS)
foreach net [touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
write_db $::env(OUT_DIR)/int8_2_groute.odb

detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
write_db $::env(OUT_DIR)/int8_3_routed.odb

# Setup at the slow corner on the extracted wires, mended by Vt alone. Scan enable is held low from here, as in
# the functional sign-off mode, since the flow's free scan enable leaves the scan_en to scan_out paths a
# functional period that they never have.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/int8_3_routed.spef
read_spef $::env(OUT_DIR)/int8_3_routed.spef
set_case_analysis 0 [get_ports scan_en]
puts [format "Setup before the Vt swaps: worst %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
recover_setup $::env(ECO_SETUP_TARGET)

report_changes $::env(OUT_DIR)/changes.txt
write_db $::env(OUT)
