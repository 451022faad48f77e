# Release 1.5: release 1.4's base with a clock gate at each SRAM clock pin, closed (the closed layout) and
# Vt-recovered (the base for tape-out). Every stage runs in a make of its own with build/lp, so the released builds
# are never touched.

LP_DIR := $(BUILD)/lp
LP_SOURCE := $(LP_DIR)/src
LP_PATCHES := eco/sram_clock_gate.patch eco/drain_row_wait.patch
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
	ECO_HOLD_GUARD=1 FOOTPRINT_LEF=$(RELEASE_1_3_LEF)

# Vt recovery rules, those of release 1.4, with the scan enable tree and the SRAM read data paths kept at their Vt,
# the SRAM pins' guard bands, and the hold guard at the fast corner
LP_READ_DATA_PINS := u_sram_*.u_macro/rdata_out*
LP_ECO_SETTINGS := $(SPARE_ECO_SETTINGS) ECO_KEEP_SCAN_ENABLE=1 ECO_EXTRA_SDC=$(LP_MARGINS_SDC) \
	ECO_KEEP_FANOUT_PINS=$(LP_READ_DATA_PINS) ECO_HOLD_GUARD=1
$(LP_DIR)/eco_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(LP_ECO_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sources: the metal revision's twice-patched RTL, testbench and tests, with the clock gate patch on top and then
# the drain's per-row read wait, which lets back-to-back two-pass tiles of every size run unstalled
STAMP_SOURCES_lp_source = $(LP_PATCHES)
$(LP_SOURCE)/applied: $(STAMPS)/lp_source.sha256 $(METAL_SOURCE)/applied
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/tests $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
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
# Every check runs on after a miss, and the target fails at the end.
lp-eco-checks: $(LP_SOURCE)/applied $(LP_DIR)/eco_settings.txt $(SPARE_KEEPOUT)
	+$(LP_MAKE) route-views eco
	+status=0; \
	$(LP_MAKE) -k eco-checks || status=1; \
	$(CHECK_SPARES) --def $(LP_BASE_DEF) || status=1; \
	$(PYTHON) scripts/compare_lef.py --reference $(RELEASE_1_3_LEF) --candidate $(LP_DIR)/eco/views/acc_slice.lef \
	  || status=1; \
	exit $$status

# The placed netlist against the four times patched RTL
lp-equivalence: $(LP_SOURCE)/applied
	+$(LP_MAKE) equivalence

# BF16 zero test on the four times patched RTL, on the closed netlist and on the base's netlist. The locked testbench's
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

# Sign-off's function checks on the four times patched RTL and the locked testbench
.PHONY: signoff-function-lp ci-lp
signoff-function-lp: $(LP_SOURCE)/applied
	signoff run signoff/acc_slice_compact_lp.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(BUILD)/signoff/function_lp

# CI: the flow through placement with its checks, the gating check on the RTL with its bad cases, the tile sweep on
# the RTL with its planted case, and the function sign-off
ci-lp: lp-ci-flow lp-gating-check-rtl test-lp-gating-check lp-tile-sweep test-lp-tile-sweep signoff-function-lp

# SRAM clock pins against the register mean, with the slack of the SRAM paths, on both release 1.5 layouts and on
# release 1.4's base, one corner a session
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

# SRAM path margins of both layouts against release 1.4's base, setup at SS and hold at FF
CHECK_SRAM_MARGINS = $(PYTHON) scripts/check_sram_margins.py
LP_MARGIN_REFERENCE := $(LP_PIN_DIR)/release_1_4_slow.rpt $(LP_PIN_DIR)/release_1_4_fast.rpt
LP_MARGIN_ARGUMENTS = --reference $(LP_MARGIN_REFERENCE) \
	--candidate closed $(LP_PIN_DIR)/closed_slow.rpt $(LP_PIN_DIR)/closed_fast.rpt \
	--candidate eco $(LP_PIN_DIR)/eco_slow.rpt $(LP_PIN_DIR)/eco_fast.rpt
LP_MARGIN_REPORTS := $(filter-out %_typical.rpt,$(LP_PIN_REPORTS))

.PHONY: lp-sram-margins test-lp-sram-margins
lp-sram-margins: $(LP_MARGIN_REPORTS) scripts/check_sram_margins.py
	$(CHECK_SRAM_MARGINS) $(LP_MARGIN_ARGUMENTS)

# Planted cases on copies of the base's reports: its worst read address setup at the reference's figure passes,
# 0.1 ps below it fails, and so does a write hold 0.1 ps below, while a report without its last pin cannot be read
LP_MARGIN_BAD := $(LP_PIN_DIR)/bad
define lp_margin_case
	$(CHECK_SRAM_MARGINS) --reference $(LP_MARGIN_REFERENCE) --candidate eco $(2) > $(LP_MARGIN_BAD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq $(3) ] && grep -q "$(strip $(4))" $(LP_MARGIN_BAD)/$(1).log; then echo "SRAM margin check: $(1) gives $(3)"; \
	else cat $(LP_MARGIN_BAD)/$(1).log; echo "SRAM margin check: $(1) gave $$status, expected $(3)"; exit 1; fi
endef

test-lp-sram-margins: $(LP_MARGIN_REPORTS) scripts/check_sram_margins.py
	@mkdir -p $(LP_MARGIN_BAD)
	@setup=$$(awk '$$2 == "rclk" {print $$6}' $(LP_PIN_DIR)/release_1_4_slow.rpt | sort -g | head -1); \
	hold=$$(awk '$$2 == "wclk" {print $$9}' $(LP_PIN_DIR)/release_1_4_fast.rpt | sort -g | head -1); \
	test -n "$$setup" && test -n "$$hold" || { echo "SRAM margin check: no reference figures"; exit 1; }; \
	awk -v value=$$setup '$$1 == "u_sram_b1_m3.u_macro" && $$2 == "rclk" {$$6 = value} {print}' \
	  $(LP_PIN_DIR)/eco_slow.rpt > $(LP_MARGIN_BAD)/setup_equal_slow.rpt; \
	awk -v value=$$setup '$$1 == "u_sram_b1_m3.u_macro" && $$2 == "rclk" {$$6 = sprintf("%.1f", value - 0.1)} {print}' \
	  $(LP_PIN_DIR)/eco_slow.rpt > $(LP_MARGIN_BAD)/setup_below_slow.rpt; \
	awk -v value=$$hold '$$1 == "u_sram_b1_m3.u_macro" && $$2 == "wclk" {$$9 = sprintf("%.1f", value - 0.1)} {print}' \
	  $(LP_PIN_DIR)/eco_fast.rpt > $(LP_MARGIN_BAD)/hold_below_fast.rpt; \
	sed '$$d' $(LP_PIN_DIR)/eco_fast.rpt > $(LP_MARGIN_BAD)/short_fast.rpt
	@$(call lp_margin_case,setup_equal,$(LP_MARGIN_BAD)/setup_equal_slow.rpt $(LP_PIN_DIR)/eco_fast.rpt,0,^SRAM margin check: pass)
	@$(call lp_margin_case,setup_below,$(LP_MARGIN_BAD)/setup_below_slow.rpt $(LP_PIN_DIR)/eco_fast.rpt,1,\
	  ^read_address_setup .* eco at u_sram_b1_m3.u_macro.* FAIL)
	@$(call lp_margin_case,hold_below,$(LP_PIN_DIR)/eco_slow.rpt $(LP_MARGIN_BAD)/hold_below_fast.rpt,1,\
	  ^write_hold .* eco at u_sram_b1_m3.u_macro.* FAIL)
	@$(call lp_margin_case,short_report,$(LP_PIN_DIR)/eco_slow.rpt $(LP_MARGIN_BAD)/short_fast.rpt,2,\
	  no line for u_sram_b1_m3.u_macro/wclk)

# Pictures for the run records
.PHONY: lp-pictures
lp-pictures: $(LP_SOURCE)/applied
	+$(LP_MAKE) route-views vt-maps

# Gating check of the SRAM clock pins
include lp/gating.mk

# Throughput of back-to-back tiles at every legal size
include tests/throughput/throughput.mk
