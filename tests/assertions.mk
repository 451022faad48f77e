# RTL assertions: quiet from random starts, and each one caught on a planted fault

# Keep the including makefile's default goal
assertions_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
ASSERTIONS_DIR := $(BUILD)/assertions
ASSERTION_BENCH := tb/acc_ref_pkg.sv tb/acc_model.sv tb/acc_stimulus.sv tb/acc_slice_tb.sv \
	tests/xcheck/icg_model.sv rtl/macros/fakeregfile_128x64.sv
ASSERTION_LABELS := a_one_hot_select a_issue_with_credit a_no_overflow a_credit_bound
ASSERTION_CASES := $(wildcard tests/cases/assertions/*.txt)
ASSERTION_TIMEOUT := timeout 120

# Random starts of the good RTL. Seeds 1 to 6 each failed an assertion before the checks waited for reset.
ASSERTION_SEEDS := 1 2 3 4 5 6
ASSERTION_TESTS := small reset

.PHONY: assertion-check assertion-check-bad

# $(1) folder, $(2) simulator command, $(3) RTL files, $(4) plusargs
define run_assertion_bench
	$(ASSERTION_TIMEOUT) $(2) --top acc_slice_tb $(ASSERTION_BENCH) $(3) $(4) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
endef

assertion-check: $(RTL_FILES) $(ASSERTION_BENCH)
	rm -rf $(ASSERTIONS_DIR)/random
	@for seed in $(ASSERTION_SEEDS); do \
	  for test in $(ASSERTION_TESTS); do \
	    run=$(ASSERTIONS_DIR)/random/$${test}_$$seed; \
	    mkdir -p $$run; \
	    $(call run_assertion_bench,$$run,$(call RTL_SIMULATE_RANDOM,$$seed),$(RTL_FILES),+test=$$test); \
	    if grep -w $(foreach label,$(ASSERTION_LABELS),-e $(label)) $$run/sim.log; then \
	      echo "assertions: $$test from random start $$seed fired"; exit 1; fi; \
	    if [ "$$(cat $$run/status)" = 0 ] && [ "$$(tail -1 $$run/sim.log)" = "BENCH PASS" ]; then \
	      echo "assertions: $$test from random start $$seed quiet"; \
	    else \
	      tail -20 $$run/sim.log; echo "assertions: $$test from random start $$seed failed"; exit 1; \
	    fi; \
	  done; \
	done

# Every case must end in a failed run that names its assertion. A case with random_start runs from that
# random start, else from the simulator's four-state start.
assertion-check-bad: $(RTL_FILES) $(ASSERTION_BENCH) scripts/plant_fault.py $(ASSERTION_CASES)
	@test -n "$(ASSERTION_CASES)" || { echo "assertions: no fault cases"; exit 1; }
	@for file in $(ASSERTION_CASES); do \
	  case=$$(basename $$file .txt); \
	  run=$(ASSERTIONS_DIR)/$$case; \
	  rm -rf $$run; \
	  $(PYTHON) scripts/plant_fault.py --case $$file --out $$run/rtl $(RTL_FILES) || exit 1; \
	  label=$$($(PYTHON) scripts/plant_fault.py --case $$file --field assertion); \
	  plusargs=$$($(PYTHON) scripts/plant_fault.py --case $$file --field run); \
	  seed=$$($(PYTHON) scripts/plant_fault.py --case $$file --field random_start); \
	  files=$$(for rtl in $(RTL_FILES); do echo $$run/rtl/$$(basename $$rtl); done); \
	  if [ -n "$$seed" ]; then \
	    $(call run_assertion_bench,$$run,$(call RTL_SIMULATE_RANDOM,$$seed),$$files,$$plusargs); \
	  else \
	    $(call run_assertion_bench,$$run,$(RTL_SIMULATE),$$files,$$plusargs); \
	  fi; \
	  if [ "$$(cat $$run/status)" != 0 ] && grep -q -w "$$label" $$run/sim.log; then \
	    grep -m 1 -w "$$label" $$run/sim.log; \
	    echo "assertions: $$case caught by $$label"; \
	  else \
	    tail -20 $$run/sim.log; echo "assertions: $$case missed by $$label"; exit 1; \
	  fi; \
	done

.DEFAULT_GOAL := $(assertions_default_goal)
