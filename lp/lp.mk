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
LP_MARGINS_SDC := flow/lp/sram_margins.sdc
LP_TIMING_SDC := flow/lp/timing.sdc $(LP_MARGINS_SDC)

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL_FILES="$(LP_RTL)" XCHECK_RTL="$(LP_RTL)" \
	ICG_MODEL="$(LP_ICG_MODEL)" FLOW_CONFIG=$(LP_SETTINGS) \
	FLOW_CONFIG_FILES="flow/config.mk $(COMPACT_SETTINGS) $(SPARE_SETTINGS) $(LP_SETTINGS)" \
	PLACE_SCRIPTS="$(PLACE_SCRIPTS) flow/spare/post_global_place.tcl flow/spare/spares.tcl $(SPARE_PLAN)" \
	CTS_SCRIPTS="$(CTS_SCRIPTS) flow/compact/post_cts.tcl flow/compact/port_clock.tcl flow/g950/shift_hold.tcl \
	  flow/spare/scan_order.tcl flow/lp/pre_cts.tcl flow/lp/post_cts.tcl flow/lp/macro_clock.tcl $(LP_TIMING_SDC)" \
	ROUTE_SCRIPTS="$(ROUTE_SCRIPTS) flow/g950/pre_global_route.tcl flow/g950/post_global_route.tcl \
	  flow/g950/shift_hold.tcl flow/g950/post_detail_route.tcl $(SPARE_KEEPOUT) $(LP_TIMING_SDC)" \
	EDGE_KEEPOUT=$(CURDIR)/$(SPARE_KEEPOUT) \
	FLOW_CHECK_MODES="func shift" SIGNOFF_CONFIG=signoff/acc_slice_compact_lp.toml \
	FLOORPLAN_SETTINGS=$(LP_SETTINGS) FLOORPLAN_TARGET=$(COMPACT_UTILIZATION) \
	ECO_WNS_LOSS=$(COMPACT_ECO_WNS_LOSS) ECO_SETTINGS_FILE=$(LP_DIR)/eco_settings.txt ECO_KEEP_NAMES='^spare_' \
	ECO_KEEP_SCAN_ENABLE=1 ECO_EXTRA_SDC=$(LP_MARGINS_SDC) ECO_KEEP_FANOUT_PINS='$(LP_READ_DATA_PINS)' \
	FOOTPRINT_LEF=$(RELEASE_1_3_LEF)

# Vt recovery rules, those of release 1.4, with the scan enable tree and the SRAM read data paths kept at their Vt
# and the SRAM pins' guard bands
LP_READ_DATA_PINS := u_sram_*.u_macro/rdata_out*
LP_ECO_SETTINGS := $(SPARE_ECO_SETTINGS) ECO_KEEP_SCAN_ENABLE=1 ECO_EXTRA_SDC=$(LP_MARGINS_SDC) \
	ECO_KEEP_FANOUT_PINS=$(LP_READ_DATA_PINS)
$(LP_DIR)/eco_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(LP_ECO_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
lp-eco: $(LP_SOURCE)/applied $(LP_DIR)/eco_settings.txt $(SPARE_KEEPOUT)
	+$(LP_MAKE) route-views eco

LP_CLOSED_DEF := $(LP_DIR)/flow/final.def
LP_CLOSED_NETLIST := $(LP_DIR)/flow/final.v
LP_BASE_DEF := $(LP_DIR)/eco/final.def
LP_BASE_NETLIST := $(LP_DIR)/eco/final.v

# Own checks on the closed layout: those of release 1.4, and the spare check
.PHONY: lp-closed-checks lp-eco-checks lp-equivalence
lp-closed-checks: $(LP_SOURCE)/applied $(SPARE_KEEPOUT)
	+$(LP_MAKE) route-views
	+$(LP_MAKE) side-checks CHECK_DEF=$(LP_CLOSED_DEF) CHECK_NETLIST=$(LP_CLOSED_NETLIST)
	+$(LP_MAKE) check-floorplan FLOORPLAN_CHECK_DEF=$(LP_CLOSED_DEF) test-floorplan-check test-clock-check
	$(CHECK_SPARES) --def $(LP_CLOSED_DEF)

# Own checks on the base (RVT at least 35%), the spare check, its views and the abstract against release 1.3's.
# The views check misses on the slow model's minimum period (tb/pending), so every check runs on and the
# target fails at the end.
lp-eco-checks: $(LP_SOURCE)/applied $(LP_DIR)/eco_settings.txt $(SPARE_KEEPOUT)
	+$(LP_MAKE) route-views eco
	+status=0; \
	$(LP_MAKE) -k eco-checks || status=1; \
	$(CHECK_SPARES) --def $(LP_BASE_DEF) || status=1; \
	$(PYTHON) scripts/compare_lef.py --reference $(RELEASE_1_3_LEF) --candidate $(LP_DIR)/eco/views/acc_slice.lef \
	  || status=1; \
	exit $$status

# The placed netlist against the thrice-patched RTL
lp-equivalence: $(LP_SOURCE)/applied
	+$(LP_MAKE) equivalence

# BF16 zero test on the thrice-patched RTL, on the closed netlist and on the base's netlist. The locked testbench's
# other runs are sign-off's bench and gate simulation.
LP_BENCH_FILES := $(addprefix $(LP_SOURCE)/,$(INT8_BENCH_FILES))
LP_FUNCTION_DIR := $(LP_DIR)/checks/function
LP_ZERO_TEST = $(ASSERTION_TIMEOUT) $(1) --top acc_slice_tb $(LP_BENCH_FILES) $(2) +test=bf16_zero > $(3) 2>&1

.PHONY: lp-function
lp-function: $(LP_SOURCE)/applied $(GATE_MODELS)
	@for file in $(LP_CLOSED_NETLIST) $(LP_BASE_NETLIST); do test -f $$file || { echo "release 1.5 function: $$file is missing"; exit 1; }; done
	@mkdir -p $(LP_FUNCTION_DIR)
	@status=0; \
	$(call LP_ZERO_TEST,$(RTL_SIMULATE),$(LP_ICG_MODEL) $(MACRO_MODEL) $(LP_RTL),$(LP_FUNCTION_DIR)/rtl.log); \
	$(call LP_ZERO_TEST,$(GATE_SIMULATE),$(LP_CLOSED_NETLIST) $(GATE_MODELS),$(LP_FUNCTION_DIR)/closed.log); \
	$(call LP_ZERO_TEST,$(GATE_SIMULATE),$(LP_BASE_NETLIST) $(GATE_MODELS),$(LP_FUNCTION_DIR)/base.log); \
	for run in rtl closed base; do \
	  if $(call METAL_PASSED,$(LP_FUNCTION_DIR)/$$run.log); then echo "BF16 zero test, $$run: pass"; \
	  else tail -5 $(LP_FUNCTION_DIR)/$$run.log; echo "BF16 zero test, $$run: FAIL"; status=1; fi; \
	done; exit $$status

# Sign-off's function checks on the thrice-patched RTL and the locked testbench
.PHONY: signoff-function-lp ci-lp
signoff-function-lp: $(LP_SOURCE)/applied
	signoff run signoff/acc_slice_compact_lp.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(BUILD)/signoff/function_lp

# CI: the flow through placement with its checks, the gating check on the RTL with its bad cases, and the function
# sign-off
ci-lp: lp-ci-flow lp-gating-check-rtl test-lp-gating-check signoff-function-lp

# SRAM clock pins against the register mean, with the slack of the SRAM paths, on both release 1.5 layouts and on
# release 1.4's base, one corner a session. Reports only: the run records compare them.
LP_PIN_DIR := $(LP_DIR)/macro_pins
LP_PIN_LAYOUTS := closed=$(LP_DIR)/flow eco=$(LP_DIR)/eco release_1_4=$(SPARE_DIR)/eco
LP_PIN_CORNERS := slow typical fast
LP_PIN_LIBS_slow = $(SLOW_LIBS)
LP_PIN_LIBS_typical = $(TYPICAL_LIBS)
LP_PIN_LIBS_fast = $(FAST_LIBS)
LP_PIN_REPORTS := $(foreach layout,$(LP_PIN_LAYOUTS),$(foreach corner,$(LP_PIN_CORNERS),\
	$(LP_PIN_DIR)/$(firstword $(subst =, ,$(layout)))_$(corner).rpt))

define lp_pin_rule
$(LP_PIN_DIR)/$(1)_$(3).rpt: $(2)/final.def $(2)/final.spef scripts/macro_pins.tcl $$(SDC_FUNC)
	@mkdir -p $$(@D)
	DEF=$(2)/final.def SPEF=$(2)/final.spef LIBS="$$(LP_PIN_LIBS_$(3))" LEFS="$$(LEFS)" SDC=$$(SDC_FUNC) CORNER=$(3) \
	  $$(OPENROAD) -threads 2 -exit -no_init scripts/macro_pins.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	sed -n '/^corner /,$$$$p' $$@.log > $$@
	@test "$$$$(grep -c 'macro' $$@)" = 17 || { echo "macro pins: $$@ lacks a pin line"; exit 1; }
endef
$(foreach layout,$(LP_PIN_LAYOUTS),$(foreach corner,$(LP_PIN_CORNERS),$(eval $(call lp_pin_rule,$(firstword \
	$(subst =, ,$(layout))),$(lastword $(subst =, ,$(layout))),$(corner)))))

.PHONY: lp-macro-pins
lp-macro-pins: $(LP_PIN_REPORTS)
	@for report in $^; do echo "== $$report"; cat $$report; done

# Pictures for the run records
.PHONY: lp-pictures
lp-pictures: $(LP_SOURCE)/applied
	+$(LP_MAKE) route-views vt-maps

# Gating check of the SRAM clock pins
include lp/gating.mk
