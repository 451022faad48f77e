# acc_slice layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = acc_slice
export DESIGN_NICKNAME = acc_slice
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design inputs
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The flow times one SDC with scan_en left free, so that shift paths get hold repair too.
export FLOW_SCAN_EN_FREE = 1

# Libraries at the slow corner. The platform assigns DONT_USE_CELLS with '=', so it is overridden here.
include $(FLOW_DIR)/cells.mk
export CORNER = WC
export ASAP7_USE_VT
override export DONT_USE_CELLS = $(DONT_USE)

# Floorplan: a 2:1 core of 288 rows by 2880 sites for 53% utilization of the synthesized cells and macros
# (6,402 um2 from 'make outline'), with 2.16 um margins east and west and 1.08 um north and south.
export DIE_AREA = 0 0 159.84 79.92
export CORE_AREA = 2.16 1.08 157.68 78.84

# Pins are placed by script while the floorplan is made. Given as the footprint script, they also keep the flow's
# own pin placer from moving them later.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Routing layers: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_L

# Reports
export SKIP_REPORT_METRICS = 1

# Corners from the clock tree on: setup at SS, hold at FF, the SRAM's typical view in both. Placement keeps the
# slow corner alone, so these apply only to the stages after it.
ifneq ($(filter do-4% do-5% do-6% do-cts do-grt do-route do-finish,$(MAKECMDGOALS)),)
export CORNERS = slow fast

# Hold repair may use the kit's delay cells (HB*xp67), which the platform bars with every other *xp* cell to
# ease congestion. The array inputs then get their 145 ps of hold delay from a few cells instead of ten buffers.
XP_CELLS = *xp2*_ASAP7* *xp33*_ASAP7* *xp5*_ASAP7* *xp75*_ASAP7* AOI31xp67* INVxp67* NAND2xp67* NOR2xp67* OAI31xp67*
override export DONT_USE_CELLS = $(filter-out *xp*_ASAP7*,$(DONT_USE)) $(XP_CELLS)
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree. Levels above the leaves route on M6 and M7. Timing is repaired by our own hook once the
# constraints have been read again with the tree built.
export MIN_CLK_ROUTING_LAYER = M6
export CLOCK_TRUNK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SCAN_ORDER_TCL = $(FLOW_DIR)/scan_order.tcl
export SCAN_ORDER_WINDOW = 5
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 2

# The flow unsets SDC_FILE before the clock tree stage, so our hook reads the constraints under a name of its own.
export TIMING_SDC = $(SDC_FILE)

# SRAM clock pins hang on the register tree about 50 ps before the register mean
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_DELAY = 25
export SRAM_CLOCK_REACH = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# Final report and GDS. The SRAM has no layout of its own.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
