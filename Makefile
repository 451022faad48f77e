# acc_slice build: synthesis, layout, checks

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

comma := ,
empty :=
space := $(empty) $(empty)

BUILD := build
FLOW_OUT := $(BUILD)/flow
SYNTH_DIR := $(FLOW_OUT)/synth
ORFS_DIR := $(FLOW_OUT)/orfs
RESULTS := $(ORFS_DIR)/results/asap7/acc_slice/base

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

FLOORPLAN_SCRIPTS := flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl

include flow/cells.mk

# Slow-corner libraries, the SRAM last because the first file sets the units
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(filter-out %FAKE.lib,$(foreach vt,$(ASAP7_USE_VT),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
	$(LIB_DIR)/fakeregfile_128x64.lib
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: all synth outline floorplan place place-views flow-checks equivalence early-signoff ci-flow check-floorplan test-floorplan-check clean-flow

all: place-views

include tools/tools.mk

synth: $(SYNTH_DIR)/acc_slice.v

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

place-views: $(FLOW_OUT)/placed.def $(FLOW_OUT)/place_timing.rpt $(FLOW_OUT)/place_ir.rpt $(FLOW_OUT)/placed.png

clean-flow:
	rm -rf $(SYNTH_DIR) $(ORFS_DIR) $(FLOW_OUT)/checks $(EQUIVALENCE_DIR) $(FLOW_OUT)/placed.* $(FLOW_OUT)/place_*

# Constraint modes for the flow checks: the flow leaves scan_en free
SDC_func := $(SDC_FUNC)
SDC_shift := $(SDC_SHIFT)
SDC_flow := $(SDC_FUNC)
MODE_ENV_flow := FLOW_SCAN_EN_FREE=1
FLOW_CHECKS := $(foreach mode,func shift flow,$(FLOW_OUT)/checks/$(mode).constraints) $(FLOW_OUT)/checks/layout

flow-checks: $(FLOW_CHECKS)

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(filter-out %tech_1x_201209.lef,$(LEFS))

check-floorplan: $(FLOW_OUT)/placed.def $(SYNTH_DIR)/acc_slice.v
	$(CHECK_FLOORPLAN) --def $(FLOW_OUT)/placed.def --settings flow/config.mk --netlist $(SYNTH_DIR)/acc_slice.v

# The check must fail on a placement whose buffer 0 macro of pair 2 is not mirrored
test-floorplan-check:
	@mkdir -p $(FLOW_OUT)
	@$(CHECK_FLOORPLAN) --def tests/cases/floorplan/wrong_orientation.def --settings tests/cases/floorplan/wrong_orientation.mk \
	  --netlist /dev/null > $(FLOW_OUT)/floorplan_negative.log; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL macro orientation.*u_sram_b0_m2.u_macro is N, expected FN" $(FLOW_OUT)/floorplan_negative.log; then \
	  echo "floorplan check: bad orientation caught"; else echo "floorplan check: bad orientation missed"; exit 1; fi

# Equivalence of the placed netlist with the RTL
equivalence: $(EQUIVALENCE_DIR)/passed

# Sign-off's early checks (constraints, exceptions, taps) on the placed DEF
early-signoff: $(FLOW_OUT)/placed.def
	signoff run signoff/acc_slice.toml --early $(FLOW_OUT)/placed.def

# Continuous integration: synthesis through placement, the flow checks, equivalence and early sign-off
ci-flow: place-views flow-checks check-floorplan test-floorplan-check equivalence early-signoff
