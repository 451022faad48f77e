# Release 1.4: the compact outline with spare cells (the closed base), its Vt recovery (the base, for tape-out) and
# a metal-only ECO on the base (the metal revision). Every stage runs in a make of its own with build/spare, the
# compact outline's sources and the spare settings, so the compact build is never touched.

SPARE_DIR := $(BUILD)/spare
SPARE_SETTINGS := flow/spare/config.mk
SPARE_PLAN := flow/spare/plan.txt

# Release 1.3's abstract is the footprint, by the release 1.2 method: the router keeps out of the edge band where
# 1.3 has no metal, and the views are checked against 1.3's obstructions and pins.
RELEASE_1_3_LEF := $(COMPACT_DIR)/eco/views/acc_slice.lef
COMPACT_VIEWS = VIEWS_DIR=$(COMPACT_DIR)/eco/views VIEW_ODB=$(COMPACT_DIR)/eco/orfs/results/asap7/acc_slice/base/6_final.odb \
	VIEW_DEF=$(COMPACT_DIR)/eco/final.def VIEW_NETLIST=$(COMPACT_DIR)/eco/final.v VIEW_SPEF=$(COMPACT_DIR)/eco/final.spef \
	VIEW_GDS=$(COMPACT_DIR)/eco/final.gds VIEW_ROUTE_TIMING=$(COMPACT_DIR)/eco/route_timing.rpt \
	VIEW_CLOCK_REPORT=$(COMPACT_DIR)/eco/clock.rpt
SPARE_KEEPOUT := $(SPARE_DIR)/edge_keepout.txt

SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) RTL_FILES="$(COMPACT_RTL)" XCHECK_RTL="$(COMPACT_RTL)" \
	FLOW_CONFIG=$(SPARE_SETTINGS) FLOW_CONFIG_FILES="flow/config.mk $(COMPACT_SETTINGS) $(SPARE_SETTINGS)" \
	PLACE_SCRIPTS="$(PLACE_SCRIPTS) flow/spare/post_global_place.tcl flow/spare/spares.tcl $(SPARE_PLAN)" \
	CTS_SCRIPTS="$(CTS_SCRIPTS) flow/compact/post_cts.tcl flow/compact/port_clock.tcl flow/g950/shift_hold.tcl \
	  flow/spare/scan_order.tcl" \
	ROUTE_SCRIPTS="$(ROUTE_SCRIPTS) flow/g950/pre_global_route.tcl flow/g950/post_global_route.tcl \
	  flow/g950/shift_hold.tcl flow/g950/post_detail_route.tcl $(SPARE_KEEPOUT)" EDGE_KEEPOUT=$(CURDIR)/$(SPARE_KEEPOUT) \
	FLOW_CHECK_MODES="func shift" SIGNOFF_CONFIG=signoff/acc_slice_compact_spare.toml \
	FLOORPLAN_SETTINGS=$(SPARE_SETTINGS) FLOORPLAN_TARGET=$(COMPACT_UTILIZATION) \
	ECO_WNS_LOSS=$(COMPACT_ECO_WNS_LOSS) ECO_SETTINGS_FILE=$(SPARE_DIR)/eco_settings.txt ECO_KEEP_NAMES='^spare_' \
	FOOTPRINT_LEF=$(RELEASE_1_3_LEF)

# Vt recovery rules, those of release 1.3, with the spares kept at LVT
SPARE_ECO_SETTINGS := ECO_WNS_LOSS=$(COMPACT_ECO_WNS_LOSS) ECO_KEEP_NAMES=^spare_
$(SPARE_DIR)/eco_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SPARE_ECO_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_KEEPOUT): FORCE scripts/edge_keepout.py
	+$(MAKE) --no-print-directory $(COMPACT_VIEWS) $(RELEASE_1_3_LEF)
	@mkdir -p $(@D)
	$(PYTHON) scripts/edge_keepout.py --lef $(RELEASE_1_3_LEF) --tech-lef $(firstword $(LEFS)) \
	  --band $(ABSTRACT_EDGE_BAND) --layers $(G950_KEEPOUT_LAYERS) --pin-margin $(G950_KEEPOUT_PIN_MARGIN) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: spare-synth spare-place spare-route spare-ci-flow spare-eco

spare-synth: $(COMPACT_SRC)/applied
	+$(SPARE_MAKE) synth

spare-place: $(COMPACT_SRC)/applied
	+$(SPARE_MAKE) place-views

spare-route: $(COMPACT_SRC)/applied $(SPARE_KEEPOUT)
	+$(SPARE_MAKE) route-views

spare-ci-flow: $(COMPACT_SRC)/applied
	+$(SPARE_MAKE) ci-flow

# The base: Vt recovery of the closed base by the release 1.3 method, into build/spare/eco
spare-eco: $(COMPACT_SRC)/applied $(SPARE_DIR)/eco_settings.txt $(SPARE_KEEPOUT)
	+$(SPARE_MAKE) route-views eco

SPARE_CLOSED_DEF := $(SPARE_DIR)/flow/final.def
SPARE_CLOSED_NETLIST := $(SPARE_DIR)/flow/final.v
SPARE_BASE_DEF := $(SPARE_DIR)/eco/final.def

# Spare check: count by kind and region, tied inputs, unloaded outputs, flops with D tied and QN on the next scan
# input only, LVT. On the metal revision it lists the spares in use and holds the rest.
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --plan $(SPARE_PLAN) --lef $(CELL_LEFS)

.PHONY: spare-check test-spare-check
spare-check:
	@for def in $(SPARE_CLOSED_DEF) $(SPARE_BASE_DEF); do \
	  test -f $$def || { echo "spare check: $$def is missing"; exit 1; }; done
	$(CHECK_SPARES) --def $(SPARE_CLOSED_DEF)
	$(CHECK_SPARES) --def $(SPARE_BASE_DEF)

# Own checks on the closed base: those of release 1.3, and the spare check
.PHONY: spare-closed-checks spare-eco-checks
spare-closed-checks: $(COMPACT_SRC)/applied $(SPARE_KEEPOUT)
	+$(SPARE_MAKE) route-views
	+$(SPARE_MAKE) side-checks CHECK_DEF=$(SPARE_CLOSED_DEF) CHECK_NETLIST=$(SPARE_CLOSED_NETLIST)
	+$(SPARE_MAKE) check-floorplan FLOORPLAN_CHECK_DEF=$(SPARE_CLOSED_DEF) test-floorplan-check test-clock-check
	$(CHECK_SPARES) --def $(SPARE_CLOSED_DEF)

# Own checks on the base (RVT at least 35%), the spare check, its views and the abstract against release 1.3's
spare-eco-checks: $(COMPACT_SRC)/applied $(SPARE_DIR)/eco_settings.txt $(SPARE_KEEPOUT)
	+$(SPARE_MAKE) route-views
	+$(SPARE_MAKE) eco-checks
	$(CHECK_SPARES) --def $(SPARE_BASE_DEF)
	+$(MAKE) --no-print-directory test-spare-check
	$(PYTHON) scripts/compare_lef.py --reference $(RELEASE_1_3_LEF) --candidate $(SPARE_DIR)/eco/views/acc_slice.lef

# Pictures for the run records
.PHONY: spare-pictures
spare-pictures: $(COMPACT_SRC)/applied
	+$(SPARE_MAKE) route-views vt-maps

# Metal revision: the twice-patched sources (the INT8 patch, then the BF16 zero patch), and the ECO on the base
METAL_SOURCE := $(SPARE_DIR)/metal/src
METAL_PATCH := eco/bf16_zero.patch
METAL_SOURCE_RTL := $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))
SPARE_METAL_MAKE = $(SPARE_MAKE) METAL_RTL="$(METAL_SOURCE_RTL)"

STAMP_SOURCES_metal_source = $(METAL_PATCH)
$(METAL_SOURCE)/applied: $(STAMPS)/metal_source.sha256 $(COMPACT_SRC)/applied
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_SRC)/tests $(METAL_SOURCE)/
	patch -d $(METAL_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(METAL_PATCH)
	cd $(METAL_SOURCE) && $(PYTHON) tests/gen_vectors.py --out tests/cases > ../vectors.log
	touch $@

.PHONY: metal-source spare-metal spare-metal-trial
metal-source: $(METAL_SOURCE)/applied

spare-metal: $(METAL_SOURCE)/applied $(SPARE_DIR)/eco_settings.txt $(SPARE_KEEPOUT)
	+$(SPARE_METAL_MAKE) route-views eco metal $(SPARE_DIR)/metal/synth/acc_slice.v

# One lane first, into a folder of its own
spare-metal-trial: $(METAL_SOURCE)/applied $(SPARE_DIR)/eco_settings.txt $(SPARE_KEEPOUT)
	+$(SPARE_METAL_MAKE) route-views eco
	+$(SPARE_METAL_MAKE) METAL_DIR=$(SPARE_DIR)/metal_trial METAL_LANES=0 metal
