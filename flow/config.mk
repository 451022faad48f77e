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

# Reports
export SKIP_REPORT_METRICS = 1
