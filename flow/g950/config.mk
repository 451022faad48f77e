# Layout settings of the 950 MHz grade: the 850 MHz settings, with the grade's constraints and its own repair hooks.
# Outline, pins, macros, taps and grid are the 850 MHz scripts unchanged, so the footprint is release 1.1's.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

GRADE_DIR := $(PROJECT_DIR)/flow/g950

# Constraints at 1.052 ns. scan_en is held at 0 in every session of the flow, so the flow must not free it.
export SDC_FILE = $(PROJECT_DIR)/constraints/func_950.sdc
unexport FLOW_SCAN_EN_FREE
undefine FLOW_SCAN_EN_FREE

# Shift-mode hold is repaired in a pass of its own, after the functional repair of the clock tree stage and
# again on the global routes.
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export SHIFT_HOLD_TCL = $(GRADE_DIR)/shift_hold.tcl
export SHIFT_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export BASE_POST_CTS_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/post_global_route.tcl

# Keep-outs in the band along the die edge hold the grade's wiring inside release 1.1's abstract. They are made
# before global routing and removed after detailed routing.
export EDGE_KEEPOUT
export BASE_PRE_GLOBAL_ROUTE_TCL := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(GRADE_DIR)/post_detail_route.tcl
