# Layout settings of release 1.5: release 1.4's base with a clock gate at each SRAM clock pin. The sixteen gates
# leave the clock before the tree is built and are hung on it afterwards, beside their macros.

include $(dir $(lastword $(MAKEFILE_LIST)))../spare/config.mk

LP_FLOW_DIR := $(PROJECT_DIR)/flow/lp

export BASE_PRE_CTS_TCL := $(PRE_CTS_TCL)
export PRE_CTS_TCL = $(LP_FLOW_DIR)/pre_cts.tcl
export LP_BASE_POST_CTS_TCL := $(BASE_POST_CTS_TCL)
export POST_CTS_TCL = $(LP_FLOW_DIR)/post_cts.tcl
export MACRO_CLOCK_TCL = $(LP_FLOW_DIR)/macro_clock.tcl

# Root buffer where the tree builder leaves the clock port driving more than one cell
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_L

# The macro pins aim 28 ps before the register mean on the placement estimate, which routes to about 31 ps, inside
# release 1.4's 24 to 35 ps, so that the read data keep both their setup at SS and their hold at FF. A delay cell
# in front of a gate, where it helps, sets the aim finer than the tree's levels (run r38).
export MACRO_CLOCK_LEAD = 28
export MACRO_DELAY_CELLS = BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
	HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Gate delay into a macro pin at SS, the first guess for the tap's arrival
export MACRO_GATE_DELAY = 40

# From the clock tree on, the hooks read the functional constraints with guard bands at the SRAM pins
export LP_FUNC_SDC := $(SDC_FILE)
export LP_SRAM_MARGINS_SDC = $(LP_FLOW_DIR)/sram_margins.sdc
export TIMING_SDC = $(LP_FLOW_DIR)/timing.sdc
