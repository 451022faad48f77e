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

.PHONY: spare-metal-stage
spare-metal-stage:
	+$(SPARE_MAKE) metal-stage-slack

.PHONY: spare-metal-stage-after
spare-metal-stage-after:
	+$(SPARE_MAKE) metal-stage-slack-after

# Function of the metal revision. The reference model against the regenerated vectors, the directed test on the
# twice-patched RTL, on the ECO netlist and on the netlists that must fail it (the base's, and the two planted
# faults), the planted RTL faults, and the equivalence of the faults, which must be refuted.
METAL_BENCH_FILES := $(addprefix $(METAL_SOURCE)/,$(INT8_BENCH_FILES))
METAL_CHECK_DIR := $(SPARE_DIR)/metal/function
METAL_MODEL_CHECK := $(METAL_CHECK_DIR)/model/obj/Vmodel_check_tb
METAL_NETLIST := $(SPARE_DIR)/metal/final.v
BASE_NETLIST := $(SPARE_DIR)/eco/final.v
METAL_ZERO_TEST = $(ASSERTION_TIMEOUT) $(1) --top acc_slice_tb $(METAL_BENCH_FILES) $(2) +test=bf16_zero > $(3) 2>&1
METAL_PASSED = [ "$$(tail -1 $(1))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)

$(METAL_MODEL_CHECK): $(METAL_SOURCE)/applied
	rm -rf $(METAL_CHECK_DIR)/model
	mkdir -p $(METAL_CHECK_DIR)/model/obj
	$(VERILATOR) --binary -j 4 -Wno-fatal --top-module model_check_tb -Mdir $(METAL_CHECK_DIR)/model/obj \
	  $(METAL_SOURCE)/tb/acc_ref_pkg.sv $(METAL_SOURCE)/tests/model_check_tb.sv > $(METAL_CHECK_DIR)/model/build.log 2>&1 \
	  || (tail -20 $(METAL_CHECK_DIR)/model/build.log; exit 1)

.PHONY: metal-function metal-netlist-function metal-faults
metal-function: $(METAL_MODEL_CHECK) $(GATE_MODELS)
	$(METAL_MODEL_CHECK) +cases=$(METAL_SOURCE)/tests/cases | tee $(METAL_CHECK_DIR)/model/run.log
	grep -q "model check: [0-9]* vectors, 0 mismatches, 0 file errors" $(METAL_CHECK_DIR)/model/run.log
	$(call METAL_ZERO_TEST,$(RTL_SIMULATE),$(ICG_MODEL) $(MACRO_MODEL) $(METAL_SOURCE_RTL),$(METAL_CHECK_DIR)/rtl.log); \
	if $(call METAL_PASSED,$(METAL_CHECK_DIR)/rtl.log); then echo "BF16 zero test on the twice-patched RTL: pass"; \
	else tail -5 $(METAL_CHECK_DIR)/rtl.log; echo "BF16 zero test on the twice-patched RTL: FAIL"; exit 1; fi
	@status=0; for fault in one_lane nonzero_sign; do \
	  rm -rf $(METAL_CHECK_DIR)/rtl_$$fault; mkdir -p $(METAL_CHECK_DIR)/rtl_$$fault; \
	  cp -r $(METAL_SOURCE)/rtl $(METAL_CHECK_DIR)/rtl_$$fault/; \
	  patch -d $(METAL_CHECK_DIR)/rtl_$$fault -p1 --quiet --no-backup-if-mismatch < tests/cases/bf16/$$fault.patch || exit 1; \
	  $(call METAL_ZERO_TEST,$(RTL_SIMULATE),$(ICG_MODEL) $(MACRO_MODEL) $(addprefix $(METAL_CHECK_DIR)/rtl_$$fault/,$(RTL_FILES)),$(METAL_CHECK_DIR)/rtl_$$fault.log); \
	  if grep -m1 "BENCH FAIL" $(METAL_CHECK_DIR)/rtl_$$fault.log; then echo "planted RTL fault $$fault: caught"; \
	  else tail -3 $(METAL_CHECK_DIR)/rtl_$$fault.log; echo "planted RTL fault $$fault: missed"; status=1; fi; \
	done; exit $$status

# The ECO netlist passes; the base's netlist and the planted faults fail on a BF16 zero
metal-netlist-function: $(METAL_SOURCE)/applied $(GATE_MODELS)
	@for file in $(METAL_NETLIST) $(BASE_NETLIST); do test -f $$file || { echo "metal function: $$file is missing"; exit 1; }; done
	@mkdir -p $(METAL_CHECK_DIR)
	$(call METAL_ZERO_TEST,$(GATE_SIMULATE),$(METAL_NETLIST) $(GATE_MODELS),$(METAL_CHECK_DIR)/netlist.log); \
	if $(call METAL_PASSED,$(METAL_CHECK_DIR)/netlist.log); then echo "BF16 zero test on the metal revision's netlist: pass"; \
	else tail -5 $(METAL_CHECK_DIR)/netlist.log; echo "BF16 zero test on the metal revision's netlist: FAIL"; exit 1; fi
	$(call METAL_ZERO_TEST,$(GATE_SIMULATE),$(BASE_NETLIST) $(GATE_MODELS),$(METAL_CHECK_DIR)/base.log); \
	if grep -m1 "BENCH FAIL.*expected 0000, got 8000" $(METAL_CHECK_DIR)/base.log; then echo "BF16 zero test on the base's netlist: fails as it must"; \
	else tail -5 $(METAL_CHECK_DIR)/base.log; echo "BF16 zero test on the base's netlist: not caught"; exit 1; fi

METAL_FAULT_DIR := $(SPARE_DIR)/metal/fault
metal-faults: $(METAL_SOURCE)/applied $(GATE_MODELS)
	+$(SPARE_METAL_MAKE) $(foreach fault,one_lane magnitude,$(METAL_FAULT_DIR)/$(fault)/netlist.v) \
	  $(SPARE_DIR)/metal/synth/acc_slice.v
	@status=0; for fault in one_lane magnitude; do \
	  dir=$(METAL_FAULT_DIR)/$$fault; \
	  $(call METAL_ZERO_TEST,$(GATE_SIMULATE),$$dir/netlist.v $(GATE_MODELS),$$dir/bench.log); \
	  if grep -m1 "BENCH FAIL" $$dir/bench.log; then echo "planted ECO fault $$fault: caught by the directed test"; \
	  else tail -3 $$dir/bench.log; echo "planted ECO fault $$fault: missed by the directed test"; status=1; fi; \
	done; exit $$status
	$(call prove_inequivalence,$(METAL_FAULT_DIR)/one_lane/equivalence,$(METAL_FAULT_DIR)/one_lane/netlist.odb,$(METAL_SOURCE_RTL),$(SPARE_DIR)/metal/synth/stages)
	$(call prove_inequivalence,$(METAL_FAULT_DIR)/magnitude/equivalence,$(METAL_FAULT_DIR)/magnitude/netlist.odb,$(METAL_SOURCE_RTL),$(SPARE_DIR)/metal/synth/stages)

# Bad inputs of the spare check. Each case breaks one spare of the base DEF and must make the check exit 1 with
# exactly its own FAIL lines (compared by the text before ': '). The base must pass first, so that a case shows
# only its own fault. The used-list cases run on the base itself or on a broken copy of it.
SPARE_CHECK_DIR := $(SPARE_DIR)/checks/spare
SPARE_CASES := tests/cases/spare
EDIT_SPARE_DEF = $(PYTHON) $(SPARE_CASES)/edit_def.py
USED_TIED := --used $(SPARE_CASES)/used_tied.txt
USED_NAND2 := --used $(SPARE_CASES)/used_nand2.txt

# Check one DEF: $(1) case name, $(2) DEF, $(3) further arguments, $(4) exit status, $(5) FAIL subjects
define spare_case
	@status=0; $(CHECK_SPARES) --def $(2) $(3) > $(SPARE_CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	fails=$$(grep '^FAIL ' $(SPARE_CHECK_DIR)/$(1).log | sed 's/: .*//' | LC_ALL=C sort | paste -sd '|'); \
	if [ $$status = $(4) ] && [ "$$fails" = "$(5)" ]; then \
	  echo "spare check: $(1) as expected (exit $$status)"; \
	else \
	  cat $(SPARE_CHECK_DIR)/$(1).log; echo "spare check: $(1) not as expected (exit $$status)"; exit 1; \
	fi
endef

test-spare-check: scripts/check_spares.py $(SPARE_CASES)/edit_def.py $(SPARE_CASES)/rvt_flop.sed \
		$(SPARE_CASES)/used_tied.txt $(SPARE_CASES)/used_nand2.txt
	@test -f $(SPARE_BASE_DEF) || { echo "spare check: $(SPARE_BASE_DEF) is missing"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_case,base,$(SPARE_BASE_DEF),,0,)
	$(EDIT_SPARE_DEF) tied_input $(SPARE_BASE_DEF) $(SPARE_CHECK_DIR)/tied_input.def
	$(call spare_case,tied_input,$(SPARE_CHECK_DIR)/tied_input.def,,1,FAIL spare_lane1_nand20 input A)
	sed -f $(SPARE_CASES)/rvt_flop.sed $(SPARE_BASE_DEF) > $(SPARE_CHECK_DIR)/rvt_flop.def
	$(call spare_case,rvt_flop,$(SPARE_CHECK_DIR)/rvt_flop.def,,1,FAIL spare_lane1_flop0 not LVT)
	$(EDIT_SPARE_DEF) missing_inverter $(SPARE_BASE_DEF) $(SPARE_CHECK_DIR)/missing_inverter.def
	$(call spare_case,missing_inverter,$(SPARE_CHECK_DIR)/missing_inverter.def,,1,FAIL count lane1 inverter)
	$(EDIT_SPARE_DEF) loaded_nor4 $(SPARE_BASE_DEF) $(SPARE_CHECK_DIR)/loaded_nor4.def
	$(call spare_case,loaded_nor4,$(SPARE_CHECK_DIR)/loaded_nor4.def,,1,FAIL spare_lane1_nor40 output Y)
	$(call spare_case,used_tied,$(SPARE_BASE_DEF),$(USED_TIED),1,FAIL spare_lane2_nand21 listed as used)
	$(call spare_case,used_nand2,$(SPARE_CHECK_DIR)/tied_input.def,$(USED_NAND2),0,)
	@# Each copy is as large as the base, so they are kept only when a case goes wrong
	@rm -f $(SPARE_CHECK_DIR)/*.def

# On the metal revision the spare check lists the spares in use, which must be exactly those that the ECO names,
# and holds the rest
METAL_USED := $(SPARE_DIR)/metal/used_spares.txt
.PHONY: metal-spare-check
metal-spare-check:
	@test -f $(SPARE_DIR)/metal/work/changes.txt || { echo "spare check: the metal revision's change list is missing"; exit 1; }
	awk '$$1 == "spare" { print $$2 }' $(SPARE_DIR)/metal/work/changes.txt > $(METAL_USED)
	$(CHECK_SPARES) --def $(SPARE_DIR)/metal/final.def --used $(METAL_USED)

# Spare map on the closed base, and on the metal revision with the spares in use
.PHONY: spare-maps
spare-maps: $(SPARE_DIR)/flow/spare_map.png $(SPARE_DIR)/metal/spare_map.png

$(SPARE_DIR)/flow/spare_map.png: $(SPARE_CLOSED_DEF) scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py $< $(@:.png=.svg)
	convert $(@:.png=.svg) -resize 960x -colors 32 $@

$(SPARE_DIR)/metal/spare_map.png: $(SPARE_DIR)/metal/final.def scripts/spare_map.py
	awk '$$1 == "spare" { print $$2 }' $(SPARE_DIR)/metal/work/changes.txt > $(@D)/used_spares.map.txt
	$(PYTHON) scripts/spare_map.py $< $(@:.png=.svg) --used $(@D)/used_spares.map.txt
	convert $(@:.png=.svg) -resize 960x -colors 32 $@

# Own checks on the metal revision: equivalence with the twice-patched RTL, those of release 1.3, the function
# checks, the spare check with the spares in use, its views, and its abstract against the base's
.PHONY: spare-metal-checks signoff-function-metal ci-spare
spare-metal-checks: $(METAL_SOURCE)/applied $(SPARE_DIR)/eco_settings.txt $(SPARE_KEEPOUT)
	+$(SPARE_METAL_MAKE) route-views eco metal metal-equivalence metal-side-checks metal-views
	+$(MAKE) --no-print-directory metal-function metal-netlist-function metal-faults metal-spare-check spare-maps
	$(PYTHON) scripts/compare_lef.py --reference $(SPARE_DIR)/eco/views/acc_slice.lef \
	  --candidate $(SPARE_DIR)/metal/views/acc_slice.lef

# Sign-off's function checks on the twice-patched RTL and testbench
signoff-function-metal: $(METAL_SOURCE)/applied
	signoff run signoff/acc_slice_compact_metal.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(BUILD)/signoff/function_metal

# CI: the spare flow through placement, and the metal revision's function checks
ci-spare: spare-ci-flow metal-function signoff-function-metal

.PHONY: spare-metal-equivalence
spare-metal-equivalence: $(METAL_SOURCE)/applied
	+$(SPARE_METAL_MAKE) metal-equivalence
