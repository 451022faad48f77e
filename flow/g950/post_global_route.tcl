# After global routing, 950 MHz grade: the flow's repair there timed the functional mode only, so shift-mode hold
# is repaired again on the global routes, and the guides are written afresh for the changed nets.

# The constraints propagate the clock and count the port budgets from the built tree only when they are told
# that it is built, and this stage's session starts without that.
set ::clock_tree_built 1
source $::env(SHIFT_HOLD_TCL)
global_route -start_incremental
shift_hold_repair global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
