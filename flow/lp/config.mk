# Layout settings of release 1.5: release 1.4's base with a clock gate at each SRAM clock pin. The sixteen gates
# leave the clock before the tree is built and are hung on it afterwards, beside their macros.

include $(dir $(lastword $(MAKEFILE_LIST)))../spare/config.mk

LP_FLOW_DIR := $(PROJECT_DIR)/flow/lp

export BASE_PRE_CTS_TCL := $(PRE_CTS_TCL)
export PRE_CTS_TCL = $(LP_FLOW_DIR)/pre_cts.tcl
export LP_BASE_POST_CTS_TCL := $(BASE_POST_CTS_TCL)
export POST_CTS_TCL = $(LP_FLOW_DIR)/post_cts.tcl
export MACRO_CLOCK_TCL = $(LP_FLOW_DIR)/macro_clock.tcl

# The SRAM pins aim at the released lead on the placement estimate. Aimed at 30 ps, which is where release 1.4's pins
# end up once routed, one write pin found no tap nearer than the register mean (run r35).
export MACRO_CLOCK_LEAD = 50

# Gate delay into a macro pin at SS, the first guess for the tap's arrival
export MACRO_GATE_DELAY = 40
