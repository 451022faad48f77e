# Scan shift, reset X check and Vt mix on the layout, run from the repository root

# Keep the including makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
CHECKS_DIR := $(BUILD)/checks
CHECK_TIMEOUT := timeout 300

# Layout under test. The netlist is written from the DEF unless CHECK_NETLIST names one,
# for example CHECK_DEF=build/flow/final.def CHECK_NETLIST=build/flow/final.v once the design is routed.
CHECK_DEF ?= $(FLOW_OUT)/placed.def
DEF_NETLIST := $(CHECKS_DIR)/$(basename $(notdir $(CHECK_DEF))).v
CHECK_NETLIST ?= $(DEF_NETLIST)

# RVT floor in percent of cells, checked once it is set (the Vt recovery ECO aims at 35)
VT_RVT_FLOOR ?=

.PHONY: side-checks scan-shift scan-shift-bad reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-bad
.PHONY: check-vt check-vt-bad

side-checks: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad check-vt check-vt-bad

$(DEF_NETLIST): $(CHECK_DEF) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	DEF=$(CHECK_DEF) LEFS="$(LEFS)" NETLIST=$@ $(WRITE_NETLIST) scripts/scan_shift.tcl > $@.log 2>&1 || (tail $@.log; exit 1)

# Cell models
# The kit has models of its RVT cells only. The LVT and SLVT cells behave the same, so we compile copies
# renamed to their suffixes, made in the build folder at run time.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
RENAMED_MODELS := $(foreach vt,L SL,$(addprefix $(CHECKS_DIR)/cells/$(vt)_,$(notdir $(CELL_MODELS))))
MACRO_MODEL := rtl/macros/fakeregfile_128x64.sv
GATE_MODELS = $(CELL_MODELS) $(RENAMED_MODELS) $(MACRO_MODEL)

$(CHECKS_DIR)/cells/L_%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells/SL_%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Scan shift
# $(1) folder, $(2) netlist. The chain lengths come from the scan flop count and the stitching rule, so a
# swapped or cut connection shows up as wrong bits at scan_out.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_BENCH := tests/scan/scan_shift_tb.sv
define run_scan_shift
	$(PYTHON) scripts/scan_shift.py chains $(2) --package $(1)/chains.sv > $(1)/chains.log 2>&1 \
	  || { cat $(1)/chains.log; exit 1; }; \
	$(CHECK_TIMEOUT) $(GATE_SIMULATE) --top scan_shift_tb $(1)/chains.sv $(SCAN_BENCH) $(2) $(GATE_MODELS) \
	  > $(1)/sim.log 2>&1; echo $$? > $(1)/status
endef

scan-shift: $(CHECK_NETLIST) $(GATE_MODELS) $(SCAN_BENCH) scripts/scan_shift.py
	rm -rf $(SCAN_DIR)/good
	mkdir -p $(SCAN_DIR)/good
	$(call run_scan_shift,$(SCAN_DIR)/good,$(CHECK_NETLIST))
	@cat $(SCAN_DIR)/good/chains.log
	@grep -E "^(chain [0-9]+:|SCAN|ERROR)" $(SCAN_DIR)/good/sim.log || tail -20 $(SCAN_DIR)/good/sim.log
	@test "$$(cat $(SCAN_DIR)/good/status)" = 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/good/sim.log \
	  || { echo "scan shift: FAIL on $(CHECK_NETLIST)"; exit 1; }

# Every case must end in wrong bits, not in a tool or file error
scan-shift-bad: $(CHECK_NETLIST) $(GATE_MODELS) $(SCAN_BENCH) scripts/scan_shift.py $(wildcard tests/cases/scan/*.txt)
	rm -rf $(SCAN_DIR)/bad
	@test -n "$(wildcard tests/cases/scan/*.txt)" || { echo "scan shift: no bad cases"; exit 1; }
	@for case in $(basename $(notdir $(wildcard tests/cases/scan/*.txt))); do \
	  mkdir -p $(SCAN_DIR)/bad/$$case; \
	  $(PYTHON) scripts/scan_shift.py break $(CHECK_NETLIST) --case tests/cases/scan/$$case.txt \
	    --out $(SCAN_DIR)/bad/$$case/netlist.v || exit 1; \
	done
	@for case in $(basename $(notdir $(wildcard tests/cases/scan/*.txt))); do \
	  $(call run_scan_shift,$(SCAN_DIR)/bad/$$case,$(SCAN_DIR)/bad/$$case/netlist.v); \
	  if [ "$$(cat $(SCAN_DIR)/bad/$$case/status)" = 1 ] && grep -q "^ERROR.*SCAN FAIL" $(SCAN_DIR)/bad/$$case/sim.log; then \
	    grep -E "^chain [0-9]+: .*, [1-9][0-9]* wrong" $(SCAN_DIR)/bad/$$case/sim.log; \
	    echo "scan shift: $$case caught"; \
	  else \
	    tail -20 $(SCAN_DIR)/bad/$$case/sim.log; echo "scan shift: $$case missed"; exit 1; \
	  fi; \
	done

# Reset X check
# $(1) folder, $(2) simulator command, $(3) design files and models. The simulator must have four states,
# because a two-state run shows no unknowns. The RTL runs with the bench's own model of the clock gate cell.
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_BENCH := tests/xcheck/reset_xcheck_tb.sv
ICG_MODEL := tests/xcheck/icg_model.sv
define run_reset_xcheck
	$(CHECK_TIMEOUT) $(2) --top reset_xcheck_tb $(XCHECK_BENCH) $(3) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
endef

define judge_reset_xcheck
	@grep -E "^(cycle [0-9]+:|[a-z_ ]+: [0-9]+ bad cycles|XCHECK|ERROR)" $(1)/sim.log || tail -20 $(1)/sim.log
	@test "$$(cat $(1)/status)" = 0 && grep -q "^XCHECK PASS" $(1)/sim.log \
	  || { echo "reset X check: FAIL on $(2)"; exit 1; }
endef

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

# RTL of the reset checks. An ECO names its patched copy here, never in RTL_FILES, which also feeds the synthesis
# stamp of the released design.
XCHECK_RTL ?= $(RTL_FILES)

reset-xcheck-rtl: $(XCHECK_RTL) $(MACRO_MODEL) $(XCHECK_BENCH) $(ICG_MODEL)
	rm -rf $(XCHECK_DIR)/rtl
	mkdir -p $(XCHECK_DIR)/rtl
	$(call run_reset_xcheck,$(XCHECK_DIR)/rtl,$(RTL_SIMULATE),$(ICG_MODEL) $(MACRO_MODEL) $(XCHECK_RTL))
	$(call judge_reset_xcheck,$(XCHECK_DIR)/rtl,the RTL)

reset-xcheck-netlist: $(CHECK_NETLIST) $(GATE_MODELS) $(XCHECK_BENCH)
	rm -rf $(XCHECK_DIR)/netlist
	mkdir -p $(XCHECK_DIR)/netlist
	$(call run_reset_xcheck,$(XCHECK_DIR)/netlist,$(GATE_SIMULATE),$(CHECK_NETLIST) $(GATE_MODELS))
	$(call judge_reset_xcheck,$(XCHECK_DIR)/netlist,$(CHECK_NETLIST))

# Every case is an RTL copy with one reset removed, and must end in unknown control outputs
reset-xcheck-bad: $(XCHECK_RTL) $(MACRO_MODEL) $(XCHECK_BENCH) $(ICG_MODEL) scripts/reset_xcheck.py \
		$(wildcard tests/cases/xcheck/*.txt)
	rm -rf $(XCHECK_DIR)/bad
	@test -n "$(wildcard tests/cases/xcheck/*.txt)" || { echo "reset X check: no bad cases"; exit 1; }
	@for case in $(basename $(notdir $(wildcard tests/cases/xcheck/*.txt))); do \
	  mkdir -p $(XCHECK_DIR)/bad/$$case; \
	  $(PYTHON) scripts/reset_xcheck.py --case tests/cases/xcheck/$$case.txt --out $(XCHECK_DIR)/bad/$$case/rtl \
	    $(XCHECK_RTL) || exit 1; \
	  $(call run_reset_xcheck,$(XCHECK_DIR)/bad/$$case,$(RTL_SIMULATE),$(ICG_MODEL) $(MACRO_MODEL) \
	    $$(for file in $(XCHECK_RTL); do echo $(XCHECK_DIR)/bad/$$case/rtl/$$(basename $$file); done)); \
	  if [ "$$(cat $(XCHECK_DIR)/bad/$$case/status)" = 1 ] && grep -q "^ERROR.*XCHECK FAIL" $(XCHECK_DIR)/bad/$$case/sim.log; then \
	    grep -E "^[a-z_ ]+: [1-9][0-9]* bad cycles" $(XCHECK_DIR)/bad/$$case/sim.log; \
	    echo "reset X check: $$case caught"; \
	  else \
	    tail -20 $(XCHECK_DIR)/bad/$$case/sim.log; echo "reset X check: $$case missed"; exit 1; \
	  fi; \
	done

# Vt mix
check-vt: $(CHECK_DEF) scripts/check_vt.py
	$(PYTHON) scripts/check_vt.py $(CHECK_DEF) $(if $(VT_RVT_FLOOR),--min-rvt $(VT_RVT_FLOOR))

check-vt-bad: scripts/check_vt.py tests/cases/vt/slvt_heavy.def
	@mkdir -p $(CHECKS_DIR)/vt
	@if $(PYTHON) scripts/check_vt.py tests/cases/vt/slvt_heavy.def > $(CHECKS_DIR)/vt/bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/vt/bad.log; echo "Vt check: SLVT-heavy case passed"; exit 1; fi
	@grep "^SLVT .*: FAIL" $(CHECKS_DIR)/vt/bad.log || { cat $(CHECKS_DIR)/vt/bad.log; \
	  echo "Vt check: SLVT-heavy case failed for another reason"; exit 1; }
	@echo "Vt check: SLVT-heavy case caught"

.DEFAULT_GOAL := $(checks_default_goal)
