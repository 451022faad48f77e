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

# Layout settings, and every settings file they include. A speed grade names its own, in a build folder of its own.
FLOW_CONFIG := flow/config.mk
FLOW_CONFIG_FILES := flow/config.mk

FLOORPLAN_SCRIPTS := flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl
CTS_SCRIPTS := flow/clock_tree.tcl flow/post_cts.tcl flow/scan_order.tcl
ROUTE_SCRIPTS := flow/route.tcl
FINISH_SCRIPTS := flow/final_report.tcl

include flow/cells.mk

# Slow-corner libraries, the SRAM last because the first file sets the units
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(filter-out %FAKE.lib,$(foreach vt,$(ASAP7_USE_VT),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
	$(LIB_DIR)/fakeregfile_128x64.lib
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: all synth outline floorplan place place-views flow-checks equivalence early-signoff ci-flow check-floorplan test-floorplan-check clean-flow
.PHONY: cts route finish route-views test-clock-check

all: place-views

# Content stamps. A stage depends on the stamp of its source files, which is rewritten only when their content
# changes, so a file that is touched but not changed restarts nothing. The scratch file is named by the shell's
# process, because two builds side by side may check one stamp at once.
STAMPS := $(BUILD)/stamps
STAMP_SOURCES_synth = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/cells.mk
STAMP_SOURCES_floorplan = $(FLOORPLAN_SCRIPTS) $(FLOW_CONFIG_FILES) flow/cells.mk
STAMP_SOURCES_place = $(PLACE_SCRIPTS)
STAMP_SOURCES_cts = $(CTS_SCRIPTS) $(SDC_FUNC) $(FLOW_CONFIG_FILES)
STAMP_SOURCES_route = $(ROUTE_SCRIPTS)
STAMP_SOURCES_finish = $(FINISH_SCRIPTS)

.PHONY: FORCE
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(STAMP_SOURCES_$*) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

include tools/tools.mk

synth: $(SYNTH_DIR)/acc_slice.v

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

place-views: $(FLOW_OUT)/placed.def $(FLOW_OUT)/place_timing.rpt $(FLOW_OUT)/place_ir.rpt $(FLOW_OUT)/placed.png

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

finish: $(RESULTS)/6_final.odb

# Routed design under stable names, with its timing, clock figures and picture
route-views: $(FLOW_OUT)/final.def $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.v $(FLOW_OUT)/route_timing.rpt \
	$(FLOW_OUT)/clock.rpt $(FLOW_OUT)/routed.png

# The final report step writes the DEF, netlist and SPEF beside the database
$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.spef: $(FLOW_OUT)/final.%: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.$* $@

$(FLOW_OUT)/final.gds: $(RESULTS)/6_final.gds
	cp $< $@

$(FLOW_OUT)/routed.png: $(FLOW_OUT)/final.def flow/picture.tcl
	DEF=$< LEFS="$(LEFS)" IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_OUT)/routed_picture.log 2>&1 \
	  || (tail $(FLOW_OUT)/routed_picture.log; exit 1)

clean-flow:
	rm -rf $(SYNTH_DIR) $(ORFS_DIR) $(FLOW_OUT)/checks $(EQUIVALENCE_DIR) $(FLOW_OUT)/placed.* $(FLOW_OUT)/place_* \
	  $(FLOW_OUT)/final.* $(FLOW_OUT)/route_timing.* $(FLOW_OUT)/clock.* $(FLOW_OUT)/routed*

# Constraint modes for the flow checks: the flow leaves scan_en free
SDC_func := $(SDC_FUNC)
SDC_shift := $(SDC_SHIFT)
SDC_flow := $(SDC_FUNC)
MODE_ENV_flow := FLOW_SCAN_EN_FREE=1
FLOW_CHECK_MODES := func shift flow
FLOW_CHECKS := $(foreach mode,$(FLOW_CHECK_MODES),$(FLOW_OUT)/checks/$(mode).constraints) $(FLOW_OUT)/checks/layout

flow-checks: $(FLOW_CHECKS)

# Floorplan and scan targets on the placed design
FLOORPLAN_UTILIZATION := hold
FLOORPLAN_TARGET := 0.53
FLOORPLAN_SETTINGS := flow/config.mk
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --utilization $(FLOORPLAN_UTILIZATION) --target $(FLOORPLAN_TARGET) \
	--lef $(filter-out %tech_1x_201209.lef,$(LEFS))

FLOORPLAN_CHECK_DEF := $(FLOW_OUT)/placed.def

check-floorplan: $(FLOORPLAN_CHECK_DEF) $(SYNTH_DIR)/acc_slice.v
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_CHECK_DEF) --settings $(FLOORPLAN_SETTINGS) --netlist $(SYNTH_DIR)/acc_slice.v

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
SIGNOFF_CONFIG := signoff/acc_slice.toml

early-signoff: $(FLOW_OUT)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/placed.def --out $(BUILD)/signoff/early

# Continuous integration: synthesis through placement, the flow checks, equivalence and early sign-off
ci-flow: place-views flow-checks check-floorplan test-floorplan-check equivalence early-signoff

# Reference model against the arithmetic vectors
include tests/tests.mk

# Assertions from random starts, and each one on a planted fault
include tests/assertions.mk

# Sign-off's function checks on the RTL and the testbench
.PHONY: signoff-function ci
signoff-function:
	signoff run signoff/acc_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

# The README's test command. The released designs' checks, the compact outline's flow, the spare outline's flow
# with the metal revision's function checks and release 1.5's flow with its gating check run side by side, each on
# its own build folder, once the patched sources that they copy are in place. Their logs are printed after.
.PHONY: ci-released ci-compact
ci: check-tools
	$(MAKE) --no-print-directory eco-int8-source compact-source metal-source lp-source
	@mkdir -p $(BUILD)
	status=0; \
	$(MAKE) --no-print-directory ci-compact > $(BUILD)/ci_compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory ci-spare > $(BUILD)/ci_spare.log 2>&1 & spare=$$!; \
	$(MAKE) --no-print-directory ci-lp > $(BUILD)/ci_lp.log 2>&1 & lp=$$!; \
	$(MAKE) --no-print-directory ci-released || status=1; \
	wait $$compact || { echo "ci: the compact outline's checks failed"; status=1; }; \
	wait $$spare || { echo "ci: the spare outline's checks failed"; status=1; }; \
	wait $$lp || { echo "ci: release 1.5's checks failed"; status=1; }; \
	cat $(BUILD)/ci_compact.log $(BUILD)/ci_spare.log $(BUILD)/ci_lp.log; exit $$status

ci-released: signoff-function model-check model-check-bad assertion-check assertion-check-bad ci-flow eco eco-int8 \
	eco-int8-function eco-int8-fault signoff-function-int8 g950-ci-flow g950-placed-lef-compare

ci-compact: compact-ci-flow

# Own checks on the layout's netlist: scan shift, four-state reset, Vt mix
include tools/checks.mk
include scripts/checks.mk

# Vt recovery ECO
include eco/eco.mk

# INT8 range ECO, release 1.1
include eco/int8.mk

# 950 MHz speed grade, release 1.2
include g950/grade.mk

# Compact outline, release 1.3
include compact/compact.mk

# Spare cells and a metal-only ECO on the compact outline, release 1.4
include spare/spare.mk
include spare/metal.mk

# Release 1.5: clock gates at the SRAM pins
include lp/lp.mk

# Timing profile: hold cells by cause, slack histograms, Vt mix and the cost of a Vt swap
include scripts/profile.mk

# Released layouts against their committed reference
include scripts/reference.mk

# Whole sign-off on the thirteen layouts, each followed by the own checks that sign-off does not make, then the
# released layouts against their committed reference. Two streams run side by side on seven threads each: releases
# 1.0 to 1.2 (the 850 MHz closed design, its Vt recovery and the INT8 ECO, the 950 MHz grade and its Vt recovery),
# and the compact outline with everything built on it (release 1.3, release 1.4's closed base, base and metal
# revision, release 1.5's closed layout and its Vt recovery, the latter judged twice). The second stream alone reads
# release 1.3's views, which its builds share. Every step runs, and the target fails if any of them failed.
.PHONY: signoff signoff-released signoff-compact own-checks
SIGNOFF_OUT := $(BUILD)/signoff/acc_slice

SIGNOFF_ECO_OUT := $(BUILD)/signoff/acc_slice_eco
SIGNOFF_INT8_OUT := $(BUILD)/signoff/acc_slice_eco_int8
SIGNOFF_950_OUT := $(BUILD)/signoff/acc_slice_950
SIGNOFF_950_ECO_OUT := $(BUILD)/signoff/acc_slice_950_eco
SIGNOFF_COMPACT_OUT := $(BUILD)/signoff/acc_slice_compact
SIGNOFF_COMPACT_ECO_OUT := $(BUILD)/signoff/acc_slice_compact_eco
SIGNOFF_SPARE_OUT := $(BUILD)/signoff/acc_slice_compact_spare
SIGNOFF_SPARE_ECO_OUT := $(BUILD)/signoff/acc_slice_compact_spare_eco
SIGNOFF_METAL_OUT := $(BUILD)/signoff/acc_slice_compact_metal
SIGNOFF_LP_OUT := $(BUILD)/signoff/acc_slice_compact_lp
SIGNOFF_LP_ECO_OUT := $(BUILD)/signoff/acc_slice_compact_lp_eco
SIGNOFF_LP_IR_OUT := $(BUILD)/signoff/acc_slice_compact_lp_ir
SIGNOFF_JOBS := 7

signoff: route-views eco eco-int8 g950-eco compact-eco spare-metal lp-eco $(GATE_MODELS)
	@mkdir -p $(BUILD)
	status=0; \
	$(MAKE) --no-print-directory signoff-compact > $(BUILD)/signoff_compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory signoff-released || status=1; \
	wait $$compact || status=1; \
	cat $(BUILD)/signoff_compact.log; \
	$(MAKE) --no-print-directory released-reference-check test-released-reference-check || status=1; \
	exit $$status

signoff-released:
	status=0; \
	signoff run signoff/acc_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/acc_slice_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run signoff/acc_slice_eco_int8.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_INT8_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-int8-checks || status=1; \
	signoff run signoff/acc_slice_950.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_950_OUT) || status=1; \
	$(MAKE) --no-print-directory g950-closed-checks || status=1; \
	signoff run signoff/acc_slice_950_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_950_ECO_OUT) || status=1; \
	$(MAKE) --no-print-directory g950-eco-checks g950-lef-compare || status=1; \
	exit $$status

signoff-compact:
	status=0; \
	signoff run signoff/acc_slice_compact.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_COMPACT_OUT) || status=1; \
	$(MAKE) --no-print-directory compact-closed-checks || status=1; \
	signoff run signoff/acc_slice_compact_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_COMPACT_ECO_OUT) || status=1; \
	$(MAKE) --no-print-directory compact-eco-checks || status=1; \
	signoff run signoff/acc_slice_compact_spare.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_SPARE_OUT) || status=1; \
	$(MAKE) --no-print-directory spare-closed-checks || status=1; \
	signoff run signoff/acc_slice_compact_spare_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_SPARE_ECO_OUT) || status=1; \
	$(MAKE) --no-print-directory spare-eco-checks || status=1; \
	signoff run signoff/acc_slice_compact_metal.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_METAL_OUT) || status=1; \
	$(MAKE) --no-print-directory spare-metal-checks || status=1; \
	signoff run signoff/acc_slice_compact_lp.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LP_OUT) || status=1; \
	$(MAKE) --no-print-directory lp-closed-checks || status=1; \
	signoff run signoff/acc_slice_compact_lp_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LP_ECO_OUT) || status=1; \
	$(MAKE) --no-print-directory lp-eco-checks || status=1; \
	$(MAKE) --no-print-directory -j 3 lp-sram-margins || status=1; \
	$(MAKE) --no-print-directory test-lp-sram-margins || status=1; \
	$(MAKE) --no-print-directory lp-equivalence lp-function lp-gating-check test-lp-gating-check \
	  test-lp-gating-check-netlist lp-tile-sweep lp-tile-sweep-netlist test-lp-tile-sweep || status=1; \
	signoff run signoff/acc_slice_compact_lp_ir.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LP_IR_OUT) || status=1; \
	exit $$status

own-checks: route-views
	$(MAKE) --no-print-directory side-checks CHECK_DEF=$(FLOW_OUT)/final.def CHECK_NETLIST=$(FLOW_OUT)/final.v
	$(CHECK_FLOORPLAN) --def $(FLOW_OUT)/final.def --settings $(FLOORPLAN_SETTINGS) --netlist $(SYNTH_DIR)/acc_slice.v
	$(MAKE) --no-print-directory $(VIEW_JOBS) test-floorplan-check test-clock-check views test-views-check

# ---------------------------------------------------------------------------------------------------------------
# Hand-off views for chip integration

.PHONY: views test-views-check

# Layout the views are taken from, the routed design by default. Another layout, such as an ECO in a build folder
# of its own, is named on the command line together with its own VIEWS_DIR.
VIEW_ODB ?= $(RESULTS)/6_final.odb
VIEW_DEF ?= $(FLOW_OUT)/final.def
VIEW_NETLIST ?= $(FLOW_OUT)/final.v
VIEW_SPEF ?= $(FLOW_OUT)/final.spef
VIEW_GDS ?= $(FLOW_OUT)/final.gds
VIEW_ROUTE_TIMING ?= $(FLOW_OUT)/route_timing.rpt
VIEW_CLOCK_REPORT ?= $(FLOW_OUT)/clock.rpt
VIEWS_DIR ?= $(BUILD)/views

# The views take some thirty sessions of about a minute each, so they run six at a time on two threads each
VIEW_JOBS := -j 6 THREADS=2

VIEW_CORNERS := ss tt ff
VIEW_LIBS_ss = $(SLOW_LIBS)
VIEW_LIBS_tt = $(TYPICAL_LIBS)
VIEW_LIBS_ff = $(FAST_LIBS)
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/acc_slice_$(corner).lib)
VIEW_MODES := func shift
VIEW_SDCS = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/acc_slice_$(corner).$(mode).sdc))
VIEW_FILES = $(addprefix $(VIEWS_DIR)/acc_slice,.gds .lef .v .spef) $(VIEW_SDCS) $(VIEW_MODELS)
PORT_TIMING = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/port_timing_$(corner).rpt)

views: $(VIEW_FILES) $(VIEWS_DIR)/check.log check-view-sdc

$(VIEWS_DIR)/acc_slice.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/acc_slice.v: $(VIEW_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/acc_slice.spef: $(VIEW_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Stand-alone SDC of each mode at each corner (acc_slice_ss.func.sdc and so on), written from the constraints as
# sign-off reads them: the port budgets count from the register that at_mean_arrival picks, and it picks another
# one at each corner. The sessions run in OpenROAD's timer, which is sign-off's, on the routed DEF.
view_corner = $(basename $(1))
view_mode = $(patsubst .%,%,$(suffix $(1)))

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, as scan_en is in shift mode, because
# the condition on one falling arc is then true and turns off the default arc. Sign-off times with that condition
# taken out, so the SDC sessions read copies of the sequential libraries without it.
view_sdc_libs = $(foreach lib,$(VIEW_LIBS_$(1)),\
	$(if $(findstring _SEQ_,$(notdir $(lib))),$(VIEWS_DIR)/liberty/$(notdir $(lib)),$(lib)))
VIEW_SDC_LIBERTY = $(sort $(filter $(VIEWS_DIR)/liberty/%,$(foreach corner,$(VIEW_CORNERS),$(call view_sdc_libs,$(corner)))))

$(VIEWS_DIR)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed -E '/timing_type : combinational_fall;/{n;/^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$$/d}' $< > $@

$(VIEW_SDCS): $(VIEWS_DIR)/acc_slice_%.sdc: $(VIEW_DEF) $(VIEW_SPEF) $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_SDC_LIBERTY) \
		flow/write_view_sdc.tcl
	@mkdir -p $(VIEWS_DIR)/sdc
	LEFS="$(LEFS)" LIBS="$(call view_sdc_libs,$(call view_corner,$*))" DEF=$(VIEW_DEF) SPEF=$(VIEW_SPEF) \
	  SDC=$(SDC_$(call view_mode,$*)) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) OUT=$@ \
	  $(VIEW_SDC_SESSION) flow/write_view_sdc.tcl > $(VIEWS_DIR)/sdc/write_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/sdc/write_$*.log; exit 1)

# The abstract blocks the core on every routing layer and, in a band of ABSTRACT_EDGE_BAND um along the die edge,
# only where the layout has metal, so that a top can reach the pins.
ABSTRACT_EDGE_BAND := 1

# A layout built for another release's footprint names that release's abstract as FOOTPRINT_LEF. Its own abstract is
# then acc_slice.routed.lef, and the hand-off abstract is that one with the footprint's obstructions in place of its
# own, written only once the footprint check has found every metal shape of the layout inside them.
FOOTPRINT_LEF ?=
FOOTPRINT_LAYERS := M1:19 M2:20 M3:30 M4:40 M5:50 M6:60 M7:70 M8:80 M9:90
CHECK_FOOTPRINT = $(PYTHON) scripts/check_footprint.py --top acc_slice --lef $(FOOTPRINT_LEF) --layers $(FOOTPRINT_LAYERS)
VIEW_OWN_LEF = $(if $(FOOTPRINT_LEF),$(VIEWS_DIR)/acc_slice.routed.lef,$(VIEWS_DIR)/acc_slice.lef)

$(VIEW_OWN_LEF): $(VIEW_ODB) flow/write_abstract.tcl
	@mkdir -p $(@D)
	ODB=$< LEF=$@ $(VIEW_ABSTRACT) > $(VIEWS_DIR)/abstract.log 2>&1 || (tail $(VIEWS_DIR)/abstract.log; exit 1)

ifneq ($(FOOTPRINT_LEF),)
$(VIEWS_DIR)/footprint.log: $(VIEWS_DIR)/acc_slice.gds $(FOOTPRINT_LEF) scripts/check_footprint.py scripts/compare_lef.py
	$(CHECK_FOOTPRINT) --gds $< > $@.part 2>&1 || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

$(VIEWS_DIR)/acc_slice.lef: $(VIEW_OWN_LEF) $(FOOTPRINT_LEF) $(VIEWS_DIR)/footprint.log scripts/footprint_lef.py
	$(PYTHON) scripts/footprint_lef.py --own $(VIEW_OWN_LEF) --footprint $(FOOTPRINT_LEF) --out $@
endif

# The models are written without the SDC's driving cells. The model writer counts the clock port's driver into
# every arc (about 25 ps on this kit), which would hide hold misses at the core, and the core brings its own drivers.
$(VIEWS_DIR)/timing_model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@
	@if grep -n set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

# One corner a session, because with several loaded every model gets the slow clock-to-output. scan_en is left
# free, as in the flow, so that the scan ports get arcs too.
$(VIEWS_DIR)/acc_slice_%.raw.lib $(VIEWS_DIR)/port_timing_%.rpt: $(VIEW_ODB) $(VIEW_SPEF) \
		$(VIEWS_DIR)/timing_model.sdc flow/write_views.tcl
	LIBS="$(VIEW_LIBS_$*)" ODB=$(VIEW_ODB) SPEF=$(VIEW_SPEF) SDC=$(VIEWS_DIR)/timing_model.sdc \
	  FLOW_SCAN_EN_FREE=1 LIBRARY=acc_slice_$* RAW_LIBERTY=$(VIEWS_DIR)/acc_slice_$*.raw.lib \
	  PORT_TIMING=$(VIEWS_DIR)/port_timing_$*.rpt $(VIEW_TIMING) > $(VIEWS_DIR)/timing_$*.log 2>&1 \
	  || (tail -30 $(VIEWS_DIR)/timing_$*.log; exit 1)

# The model writer leaves the derates out of its delays (clock to output, scan_en to scan_out and the clock tree),
# though not out of its checks, so each delay table is scaled by the derate that the same session measured on its
# path. At every corner the late arcs carry the late derate and the early arcs (those with an sdf_cond) the early
# one, so the top must not derate this cell again.
$(VIEW_MODELS): $(VIEWS_DIR)/acc_slice_%.lib: $(VIEWS_DIR)/acc_slice_%.raw.lib $(VIEWS_DIR)/port_timing_%.rpt \
		scripts/derate_model.py
	$(PYTHON) scripts/derate_model.py $< $(VIEWS_DIR)/port_timing_$*.rpt $@

# Views against the RTL's ports, the die and the routed timing, with a table of chosen arcs for each corner
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --rtl rtl/acc_slice.sv --def $(VIEW_DEF) \
	--clock-report $(VIEW_CLOCK_REPORT) --route-timing $(VIEW_ROUTE_TIMING) --allow signoff/acc_slice.toml
VIEW_ARGUMENTS = --lef $(VIEWS_DIR)/acc_slice.lef --netlist $(VIEWS_DIR)/acc_slice.v --spef $(VIEWS_DIR)/acc_slice.spef \
	--gds $(VIEWS_DIR)/acc_slice.gds
TIMING_ARGUMENTS = $(foreach corner,$(VIEW_CORNERS),--timing $(corner) $(VIEWS_DIR)/acc_slice_$(corner).lib \
	$(VIEWS_DIR)/port_timing_$(corner).rpt)

$(VIEWS_DIR)/check.log: $(VIEW_FILES) $(PORT_TIMING) scripts/check_views.py rtl/acc_slice.sv $(VIEW_DEF) \
		$(VIEW_CLOCK_REPORT) $(VIEW_ROUTE_TIMING) signoff/acc_slice.toml
	$(CHECK_VIEWS) $(VIEW_ARGUMENTS) $(TIMING_ARGUMENTS) --tables $(VIEWS_DIR) > $@.part 2>&1 || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

# Each SDC view timed on the netlist and SPEF views alone, against its mode's own constraints on the same files:
# no message while it is read, every endpoint and port constrained, and every endpoint's and input's slack within
# 0.5 ps of the source's
.PHONY: check-view-sdc
CHECK_VIEW_SDC = LEFS="$(LEFS)" NETLIST=$(VIEWS_DIR)/acc_slice.v SPEF=$(VIEWS_DIR)/acc_slice.spef \
	$(VIEW_SDC_SESSION) scripts/check_view_sdc.tcl
VIEW_SDC_REFERENCES = $(patsubst $(VIEWS_DIR)/acc_slice_%.sdc,$(VIEWS_DIR)/sdc/reference_%.txt,$(VIEW_SDCS))
VIEW_SDC_CHECKS = $(patsubst $(VIEWS_DIR)/acc_slice_%.sdc,$(VIEWS_DIR)/sdc/check_%.log,$(VIEW_SDCS))

check-view-sdc: $(VIEW_SDC_CHECKS)

$(VIEW_SDC_REFERENCES): $(VIEWS_DIR)/sdc/reference_%.txt: $(VIEWS_DIR)/acc_slice.v $(VIEWS_DIR)/acc_slice.spef \
		$(SDC_FUNC) $(SDC_SHIFT) $(VIEW_SDC_LIBERTY) scripts/check_view_sdc.tcl
	@mkdir -p $(@D)
	LIBS="$(call view_sdc_libs,$(call view_corner,$*))" ORIGINAL=$(SDC_$(call view_mode,$*)) REPORT=$@ \
	  $(CHECK_VIEW_SDC) > $(@:.txt=.log) 2>&1 || (tail -20 $(@:.txt=.log); exit 1)

$(VIEW_SDC_CHECKS): $(VIEWS_DIR)/sdc/check_%.log: $(VIEWS_DIR)/acc_slice_%.sdc $(VIEWS_DIR)/sdc/reference_%.txt
	LIBS="$(call view_sdc_libs,$(call view_corner,$*))" SDC=$< REFERENCE=$(VIEWS_DIR)/sdc/reference_$*.txt \
	  $(CHECK_VIEW_SDC) > $@.part 2>&1 || (grep -E "^(acc_slice|worst|Compared|FAIL)" $@.part; exit 1)
	mv $@.part $@
	@grep -E "^(acc_slice|worst|Compared|PASS)" $@

# The check must fail on an abstract without scan_out[7], on the slow model handed off as the fast one and on the
# slow model as the model writer left it, without the derate on its delays. The SDC check must fail on a view that
# still sources the sign-off helper, on one that calls its procedure and on one without the delays of drain_ready.
VIEW_SDC_SAMPLE = $(VIEWS_DIR)/acc_slice_ss.func.sdc
CHECK_VIEW_SDC_SAMPLE = LIBS="$(call view_sdc_libs,ss)" REFERENCE=$(VIEWS_DIR)/sdc/reference_ss.func.txt $(CHECK_VIEW_SDC)

test-views-check: $(VIEW_FILES) $(PORT_TIMING) $(VIEWS_DIR)/acc_slice_ss.raw.lib scripts/check_views.py $(VIEW_DEF) \
		$(VIEW_CLOCK_REPORT) $(VIEW_ROUTE_TIMING) $(VIEWS_DIR)/sdc/reference_ss.func.txt scripts/check_view_sdc.tcl
	@mkdir -p $(VIEWS_DIR)/bad
	@sed '/^  PIN scan_out\[7\]$$/,/^  END scan_out\[7\]$$/d' $(VIEWS_DIR)/acc_slice.lef > $(VIEWS_DIR)/bad/no_scan_out.lef
	@$(CHECK_VIEWS) $(VIEW_ARGUMENTS:$(VIEWS_DIR)/acc_slice.lef=$(VIEWS_DIR)/bad/no_scan_out.lef) $(TIMING_ARGUMENTS) \
	  > $(VIEWS_DIR)/bad/no_scan_out.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL lef pins: missing scan_out\[7\]" $(VIEWS_DIR)/bad/no_scan_out.log; then \
	  echo "views check: abstract without scan_out[7] caught"; \
	else cat $(VIEWS_DIR)/bad/no_scan_out.log; echo "views check: abstract without scan_out[7] missed"; exit 1; fi
	@$(CHECK_VIEWS) $(VIEW_ARGUMENTS) --timing ss $(VIEWS_DIR)/acc_slice_ss.lib $(VIEWS_DIR)/port_timing_ss.rpt \
	  --timing ff $(VIEWS_DIR)/acc_slice_ss.lib $(VIEWS_DIR)/port_timing_ff.rpt > $(VIEWS_DIR)/bad/slow_as_fast.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL ff clock to output arr_stall" $(VIEWS_DIR)/bad/slow_as_fast.log; then \
	  echo "views check: slow model as the fast one caught"; \
	else cat $(VIEWS_DIR)/bad/slow_as_fast.log; echo "views check: slow model as the fast one missed"; exit 1; fi
	@$(CHECK_VIEWS) $(VIEW_ARGUMENTS) --timing ss $(VIEWS_DIR)/acc_slice_ss.raw.lib $(VIEWS_DIR)/port_timing_ss.rpt \
	  > $(VIEWS_DIR)/bad/underated.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL ss clock to output arr_stall: late rise" $(VIEWS_DIR)/bad/underated.log; then \
	  echo "views check: model without the derate caught"; \
	else cat $(VIEWS_DIR)/bad/underated.log; echo "views check: model without the derate missed"; exit 1; fi
	@sed '1a source /opt/signoff/sdc.tcl' $(VIEW_SDC_SAMPLE) > $(VIEWS_DIR)/bad/sourced.sdc
	@SDC=$(VIEWS_DIR)/bad/sourced.sdc $(CHECK_VIEW_SDC_SAMPLE) > $(VIEWS_DIR)/bad/sourced.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL sourced.sdc line 2 is not plain SDC: invalid command name "source"' \
	    $(VIEWS_DIR)/bad/sourced.log; then \
	  echo "views check: SDC that sources the sign-off helper caught"; \
	else cat $(VIEWS_DIR)/bad/sourced.log; echo "views check: SDC that sources the sign-off helper missed"; exit 1; fi
	@sed -E 's/-clock clk -reference_pin \[get_pins \{[^}]*\}\]/{*}[at_mean_arrival clk]/' $(VIEW_SDC_SAMPLE) \
	  > $(VIEWS_DIR)/bad/procedure.sdc
	@SDC=$(VIEWS_DIR)/bad/procedure.sdc $(CHECK_VIEW_SDC_SAMPLE) > $(VIEWS_DIR)/bad/procedure.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL procedure.sdc line [0-9]* is not plain SDC: invalid command name "at_mean_arrival"' \
	    $(VIEWS_DIR)/bad/procedure.log; then \
	  echo "views check: SDC that calls at_mean_arrival caught"; \
	else cat $(VIEWS_DIR)/bad/procedure.log; echo "views check: SDC that calls at_mean_arrival missed"; exit 1; fi
	@sed '/\[get_ports drain_ready\]$$/d' $(VIEW_SDC_SAMPLE) > $(VIEWS_DIR)/bad/no_drain_ready.sdc
	@SDC=$(VIEWS_DIR)/bad/no_drain_ready.sdc $(CHECK_VIEW_SDC_SAMPLE) > $(VIEWS_DIR)/bad/no_drain_ready.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL .*missing set_input_delay: drain_ready" $(VIEWS_DIR)/bad/no_drain_ready.log; then \
	  echo "views check: SDC without the delays of drain_ready caught"; \
	else cat $(VIEWS_DIR)/bad/no_drain_ready.log; echo "views check: SDC without the delays of drain_ready missed"; exit 1; fi
