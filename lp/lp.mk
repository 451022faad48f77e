# Release 1.5: release 1.4's base with a clock gate at each SRAM clock pin, closed (the closed layout) and
# Vt-recovered (the base for tape-out). Every stage runs in a make of its own with build/lp, so the released builds
# are never touched.

LP_DIR := $(BUILD)/lp
LP_SOURCE := $(LP_DIR)/src
LP_PATCH := eco/sram_clock_gate.patch
LP_SETTINGS := flow/lp/config.mk
LP_RTL_FILES = $(sort $(RTL_FILES) rtl/acc_macro_clock_gate.sv)
LP_RTL = $(addprefix $(LP_SOURCE)/,$(LP_RTL_FILES))
LP_ICG_MODEL := tests/xcheck/icg_model.sv tests/xcheck/icg_strong_model.sv

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL_FILES="$(LP_RTL)" XCHECK_RTL="$(LP_RTL)" \
	ICG_MODEL="$(LP_ICG_MODEL)" FLOW_CONFIG=$(LP_SETTINGS) \
	FLOW_CONFIG_FILES="flow/config.mk $(COMPACT_SETTINGS) $(SPARE_SETTINGS) $(LP_SETTINGS)" \
	PLACE_SCRIPTS="$(PLACE_SCRIPTS) flow/spare/post_global_place.tcl flow/spare/spares.tcl $(SPARE_PLAN)" \
	CTS_SCRIPTS="$(CTS_SCRIPTS) flow/compact/post_cts.tcl flow/compact/port_clock.tcl flow/g950/shift_hold.tcl \
	  flow/spare/scan_order.tcl flow/lp/pre_cts.tcl flow/lp/post_cts.tcl flow/lp/macro_clock.tcl" \
	ROUTE_SCRIPTS="$(ROUTE_SCRIPTS) flow/g950/pre_global_route.tcl flow/g950/post_global_route.tcl \
	  flow/g950/shift_hold.tcl flow/g950/post_detail_route.tcl $(SPARE_KEEPOUT)" EDGE_KEEPOUT=$(CURDIR)/$(SPARE_KEEPOUT) \
	FLOW_CHECK_MODES="func shift" SIGNOFF_CONFIG=signoff/acc_slice_compact_lp.toml \
	FLOORPLAN_SETTINGS=$(LP_SETTINGS) FLOORPLAN_TARGET=$(COMPACT_UTILIZATION) \
	ECO_WNS_LOSS=$(COMPACT_ECO_WNS_LOSS) ECO_SETTINGS_FILE=$(SPARE_DIR)/eco_settings.txt ECO_KEEP_NAMES='^spare_' \
	FOOTPRINT_LEF=$(RELEASE_1_3_LEF)

# Sources: the metal revision's twice-patched RTL, testbench and tests, with the clock gate patch on top
STAMP_SOURCES_lp_source = $(LP_PATCH)
$(LP_SOURCE)/applied: $(STAMPS)/lp_source.sha256 $(METAL_SOURCE)/applied
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/tests $(LP_SOURCE)/
	patch -d $(LP_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(LP_PATCH)
	touch $@

.PHONY: lp-source lp-synth lp-place lp-route lp-ci-flow lp-eco

lp-source: $(LP_SOURCE)/applied

lp-synth: $(LP_SOURCE)/applied
	+$(LP_MAKE) synth

lp-place: $(LP_SOURCE)/applied
	+$(LP_MAKE) place-views

lp-route: $(LP_SOURCE)/applied $(SPARE_KEEPOUT)
	+$(LP_MAKE) route-views

lp-ci-flow: $(LP_SOURCE)/applied
	+$(LP_MAKE) ci-flow

# The base: Vt recovery of the closed layout by the release 1.4 method, into build/lp/eco
lp-eco: $(LP_SOURCE)/applied $(SPARE_DIR)/eco_settings.txt $(SPARE_KEEPOUT)
	+$(LP_MAKE) route-views eco
