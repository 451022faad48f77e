# Layout settings of the compact outline: the 850 MHz settings on a 2:1 core at 65% utilization, with the 950 MHz
# grade's repair hooks. Pins, macros, taps and grid are placed by the 850 MHz scripts, which find the outline by
# query.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

COMPACT_DIR := $(PROJECT_DIR)/flow/compact
GRADE_DIR := $(PROJECT_DIR)/flow/g950

# Floorplan: 259 rows by 2590 sites for 65.5% utilization of the patched RTL's synthesized cells and macros
# (6,409.5 um2 from 'make outline'), with the released margins. 260 rows (65.0%) make a 10,472 um2 die, over the
# 10,400 um2 goal, and 258 rows give 66.0%.
export DIE_AREA = 0 0 144.18 72.09
export CORE_AREA = 2.16 1.08 142.02 71.01

# The control pins between columns 3 and 4 and the command pins between drain lanes 1 and 2 have less room
export PIN_CONTROL_PITCH = 0.384
export PIN_MIDDLE_PITCH = 0.384

# scan_en is held at 0 in every session of the flow, so the flow must not free it
unexport FLOW_SCAN_EN_FREE
undefine FLOW_SCAN_EN_FREE

# Shift-mode hold is repaired in a pass of its own, after the functional repair of the clock tree stage and
# again on the global routes
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export SHIFT_HOLD_TCL = $(GRADE_DIR)/shift_hold.tcl
export SHIFT_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export BASE_POST_CTS_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL = $(COMPACT_DIR)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/post_global_route.tcl
export PORT_CLOCK_TCL = $(COMPACT_DIR)/port_clock.tcl
