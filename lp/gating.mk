# Macro clock gating of release 1.5 on the thrice-patched RTL and on the Vt recovery's netlist

GATING_DIR := $(LP_DIR)/checks/gating
GATING_BENCH := tests/gating/gating_monitor.sv tests/gating/gating_tb.sv
GATING_BENCH_FILES := $(addprefix $(LP_SOURCE)/,$(INT8_BENCH_FILES))
GATING_NETLIST ?= $(LP_DIR)/eco/final.v
GATING_TESTS := workload random
GATING_TIMEOUT := timeout 120
GATING_CASE := tests/cases/lp/read_gate_tied_on.patch

# $(1) folder, $(2) simulator command, $(3) design files and models, $(4) test
define run_gating
	$(GATING_TIMEOUT) $(2) --top gating_tb $(GATING_BENCH_FILES) $(GATING_BENCH) $(3) +test=$(4) +seed=1 \
	  > $(1)/sim.log 2>&1; echo $$? > $(1)/status
endef

# Every one of the sixteen pins must have its summary line
define judge_gating
	grep -E "^(u_sram_b[01]_m[0-3] [rw]clk: |ERROR|GATING|BENCH)" $(1)/sim.log || tail -20 $(1)/sim.log; \
	if [ "$$(cat $(1)/status)" = 0 ] && grep -q "^GATING PASS" $(1)/sim.log && ! grep -q "GATING FAIL" $(1)/sim.log \
	  && [ "$$(grep -cE '^u_sram_b[01]_m[0-3] [rw]clk: [0-9]+ enabled cycles' $(1)/sim.log)" = 16 ]; then \
	  echo "gating check: $(2) passes"; \
	else \
	  echo "gating check: FAIL on $(2) (exit $$(cat $(1)/status))"; exit 1; \
	fi
endef

.PHONY: lp-gating-check lp-gating-check-rtl lp-gating-check-netlist test-lp-gating-check

lp-gating-check: lp-gating-check-rtl lp-gating-check-netlist

lp-gating-check-rtl: $(LP_SOURCE)/applied $(GATING_BENCH) $(LP_ICG_MODEL) $(MACRO_MODEL)
	rm -rf $(GATING_DIR)/rtl
	@for test in $(GATING_TESTS); do \
	  mkdir -p $(GATING_DIR)/rtl/$$test; \
	  $(call run_gating,$(GATING_DIR)/rtl/$$test,$(RTL_SIMULATE),$(LP_ICG_MODEL) $(MACRO_MODEL) $(LP_RTL),$$test); \
	  $(call judge_gating,$(GATING_DIR)/rtl/$$test,the RTL with $$test); \
	done

lp-gating-check-netlist: $(LP_SOURCE)/applied $(GATING_BENCH) $(GATE_MODELS)
	@test -f $(GATING_NETLIST) || { echo "gating check: $(GATING_NETLIST) is missing"; exit 1; }
	rm -rf $(GATING_DIR)/netlist
	@for test in $(GATING_TESTS); do \
	  mkdir -p $(GATING_DIR)/netlist/$$test; \
	  $(call run_gating,$(GATING_DIR)/netlist/$$test,$(GATE_SIMULATE) -D GATING_NETLIST,$(GATING_NETLIST) $(GATE_MODELS),$$test); \
	  $(call judge_gating,$(GATING_DIR)/netlist/$$test,the netlist with $$test); \
	done

# The planted case ties the read gate on in acc_sram, so all eight rclk pins must fail and no wclk pin. The bench
# alone is run on the same copy too, and its result is printed but not judged, because a gate that is always on
# changes only power.
GATING_BAD_DIR := $(GATING_DIR)/read_gate_tied_on
GATING_BAD_RTL := $(addprefix $(GATING_BAD_DIR)/,$(LP_RTL_FILES))
GATING_BAD_PINS := u_sram_b0_m0 rclk|u_sram_b0_m1 rclk|u_sram_b0_m2 rclk|u_sram_b0_m3 rclk|u_sram_b1_m0 rclk|u_sram_b1_m1 rclk|u_sram_b1_m2 rclk|u_sram_b1_m3 rclk

test-lp-gating-check: $(LP_SOURCE)/applied $(GATING_BENCH) $(GATING_CASE) $(LP_ICG_MODEL) $(MACRO_MODEL)
	rm -rf $(GATING_BAD_DIR)
	mkdir -p $(GATING_BAD_DIR)
	cp -r $(LP_SOURCE)/rtl $(GATING_BAD_DIR)/
	patch -d $(GATING_BAD_DIR) -p1 --quiet --no-backup-if-mismatch < $(GATING_CASE)
	@$(call run_gating,$(GATING_BAD_DIR),$(RTL_SIMULATE),$(LP_ICG_MODEL) $(MACRO_MODEL) $(GATING_BAD_RTL),workload); \
	fails=$$(grep -E '^u_sram_b[01]_m[0-3] [rw]clk: .* FAIL$$' $(GATING_BAD_DIR)/sim.log | sed 's/: .*//' | LC_ALL=C sort | paste -sd '|'); \
	if [ "$$(cat $(GATING_BAD_DIR)/status)" != 0 ] && grep -q "^GATING FAIL [1-9]" $(GATING_BAD_DIR)/sim.log \
	  && ! grep -q "^GATING PASS" $(GATING_BAD_DIR)/sim.log && [ "$$fails" = "$(GATING_BAD_PINS)" ]; then \
	  grep -E ' FAIL$$|^GATING' $(GATING_BAD_DIR)/sim.log; \
	  echo "gating check: read_gate_tied_on caught (exit $$(cat $(GATING_BAD_DIR)/status))"; \
	else \
	  tail -30 $(GATING_BAD_DIR)/sim.log; echo "gating check: read_gate_tied_on missed (exit $$(cat $(GATING_BAD_DIR)/status))"; exit 1; \
	fi
	@$(GATING_TIMEOUT) $(RTL_SIMULATE) --top acc_slice_tb $(GATING_BENCH_FILES) $(LP_ICG_MODEL) $(MACRO_MODEL) \
	  $(GATING_BAD_RTL) +test=workload > $(GATING_BAD_DIR)/bench.log 2>&1; \
	echo "bench alone on read_gate_tied_on (exit $$?): $$(tail -1 $(GATING_BAD_DIR)/bench.log)"
