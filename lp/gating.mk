# Clock gating of release 1.5 on the four times patched RTL and on the Vt recovery's netlist

GATING_DIR := $(LP_DIR)/checks/gating
GATING_BENCH := tests/gating/gating_monitor.sv tests/gating/gating_cell_monitor.sv tests/gating/gating_tb.sv \
	tests/gating/gating_scan_bench.sv
GATING_BENCH_FILES := $(addprefix $(LP_SOURCE)/,$(INT8_BENCH_FILES))
GATING_NETLIST ?= $(LP_DIR)/eco/final.v
GATING_TESTS := workload random reset scan
GATING_TIMEOUT := timeout 120

# The random run enables every register-bank gate and the scan run holds scan_en high, so these two must see each
# of them pulse
GATING_FULL_TESTS := random scan

# The RTL has 108 instances of acc_clock_gate. The netlist must hold as many bound cells as it has x1 clock gates of
# any Vt, so a gate swapped to a cell the bind does not name fails the count.
GATING_RTL_GATES := 108
GATING_NETLIST_GATES = $$(grep -cE '^ *ICGx1_ASAP7_75t_(L|R|SL) ' $(GATING_NETLIST))

# The scan run replaces the locked testbench with tests/gating/gating_scan_bench.sv
# $(1) folder, $(2) simulator command, $(3) design files and models, $(4) test
define run_gating
	$(GATING_TIMEOUT) $(2) $$([ "$(4)" = scan ] && echo -D GATING_SCAN) --top gating_tb $(GATING_BENCH_FILES) \
	  $(GATING_BENCH) $(3) +test=$(4) +seed=1 \
	  $$(case " $(GATING_FULL_TESTS) " in *" $(4) "*) echo +every_gate_pulses;; esac) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/status
endef

# Every one of the sixteen pins must have its summary line, and the register-bank line must count every gate.
# $(1) folder, $(2) label, $(3) expected register-bank gates
define judge_gating
	grep -E "^(u_sram_b[01]_m[0-3] [rw]clk: |register-bank gates: |ERROR|GATING|BENCH|scan bench: )" $(1)/sim.log \
	  || tail -20 $(1)/sim.log; \
	gates=$$(sed -n 's/^register-bank gates: \([0-9]*\) gates, .*/\1/p' $(1)/sim.log); \
	if [ "$$(cat $(1)/status)" = 0 ] && grep -q "^GATING PASS" $(1)/sim.log && ! grep -q "GATING FAIL" $(1)/sim.log \
	  && [ "$$(grep -cE '^u_sram_b[01]_m[0-3] [rw]clk: [0-9]+ enabled cycles' $(1)/sim.log)" = 16 ] \
	  && [ -n "$$gates" ] && [ "$$gates" = "$(3)" ]; then \
	  echo "gating check: $(2) passes"; \
	else \
	  echo "gating check: FAIL on $(2) (exit $$(cat $(1)/status), $${gates:-no} of $(3) register-bank gates)"; exit 1; \
	fi
endef

.PHONY: lp-gating-check lp-gating-check-rtl lp-gating-check-netlist

lp-gating-check: lp-gating-check-rtl lp-gating-check-netlist

lp-gating-check-rtl: $(LP_SOURCE)/applied $(GATING_BENCH) $(LP_ICG_MODEL) $(MACRO_MODEL)
	rm -rf $(GATING_DIR)/rtl
	@for test in $(GATING_TESTS); do \
	  mkdir -p $(GATING_DIR)/rtl/$$test; \
	  $(call run_gating,$(GATING_DIR)/rtl/$$test,$(RTL_SIMULATE),$(LP_ICG_MODEL) $(MACRO_MODEL) $(LP_RTL),$$test); \
	  $(call judge_gating,$(GATING_DIR)/rtl/$$test,the RTL with $$test,$(GATING_RTL_GATES)); \
	done

lp-gating-check-netlist: $(LP_SOURCE)/applied $(GATING_BENCH) $(GATE_MODELS)
	@test -f $(GATING_NETLIST) || { echo "gating check: $(GATING_NETLIST) is missing"; exit 1; }
	@test "$(GATING_NETLIST_GATES)" -gt 0 || { echo "gating check: no x1 clock gate in $(GATING_NETLIST)"; exit 1; }
	rm -rf $(GATING_DIR)/netlist
	@for test in $(GATING_TESTS); do \
	  mkdir -p $(GATING_DIR)/netlist/$$test; \
	  $(call run_gating,$(GATING_DIR)/netlist/$$test,$(GATE_SIMULATE) -D GATING_NETLIST,$(GATING_NETLIST) $(GATE_MODELS),$$test); \
	  $(call judge_gating,$(GATING_DIR)/netlist/$$test,the netlist with $$test,$(GATING_NETLIST_GATES)); \
	done

# Planted case on the netlist: the test enable of one macro's read gate is tied low in a copy, and the scan run must
# fail on that pin alone. The edit must hit exactly one pin, or the case cannot run.
GATING_NETLIST_CASE := $(GATING_DIR)/netlist_read_gate_test_enable_low
GATING_NETLIST_CASE_GATE := u_sram_b0_m0.u_read_gate.u_icg

.PHONY: test-lp-gating-check-netlist
test-lp-gating-check-netlist: $(LP_SOURCE)/applied $(GATING_BENCH) $(GATE_MODELS)
	@test -f $(GATING_NETLIST) || { echo "gating check: $(GATING_NETLIST) is missing"; exit 1; }
	rm -rf $(GATING_NETLIST_CASE)
	mkdir -p $(GATING_NETLIST_CASE)
	sed '/\\$(subst .,\.,$(GATING_NETLIST_CASE_GATE)) /,/;/ s/\.SE([^)]*)/.SE(1'"'"'b0)/' $(GATING_NETLIST) \
	  > $(GATING_NETLIST_CASE)/final.v
	@edits=$$(diff $(GATING_NETLIST) $(GATING_NETLIST_CASE)/final.v | grep -c "^> .*\.SE(1'b0)"); \
	test "$$edits" = 1 || { echo "gating check: the netlist case tied $$edits test enables, expected 1"; exit 1; }
	@$(call run_gating,$(GATING_NETLIST_CASE),$(GATE_SIMULATE) -D GATING_NETLIST,$(GATING_NETLIST_CASE)/final.v \
	  $(GATE_MODELS),scan); \
	fails=$$(grep -E ': [0-9]+ enabled cycles, .* FAIL$$' $(GATING_NETLIST_CASE)/sim.log | sed 's/: .*//' | paste -sd '|'); \
	if [ "$$(cat $(GATING_NETLIST_CASE)/status)" != 0 ] && grep -q "^GATING FAIL [1-9]" $(GATING_NETLIST_CASE)/sim.log \
	  && [ "$$fails" = "u_sram_b0_m0 rclk" ]; then \
	  grep -E ' FAIL$$|^register-bank gates: |^GATING' $(GATING_NETLIST_CASE)/sim.log; \
	  echo "gating check: netlist with $(GATING_NETLIST_CASE_GATE) test enable low caught"; \
	else \
	  tail -30 $(GATING_NETLIST_CASE)/sim.log; echo "gating check: netlist case missed (failing: $${fails:-none})"; exit 1; \
	fi

# Planted cases, each a patch in tests/cases/lp with its test and the summary lines that must fail, and no others.
# read_gate_tied_on ties the read gate of acc_sram on. The other two are sign-off's surviving mutants: the one-cycle
# reset of the reset run leaves the unreset x1_valid unknown, and the unknown reaches every write enable, while the
# stuck test enable pulses column 7's R stage in every cycle. read_gate_test_enable_low ties the read gate's test
# enable low, which only the scan run can see. The bench alone is run on each copy too, and its result is printed but
# not judged, because none of these changes a port value.
GATING_CASES := read_gate_tied_on forward_x1_valid_no_reset column7_r_gate_test_enable_high read_gate_test_enable_low
GATING_MACROS := u_sram_b0_m0 u_sram_b0_m1 u_sram_b0_m2 u_sram_b0_m3 u_sram_b1_m0 u_sram_b1_m1 u_sram_b1_m2 u_sram_b1_m3
GATING_CASE_TEST_read_gate_tied_on := workload
GATING_CASE_FAILS_read_gate_tied_on := $(addsuffix @rclk,$(GATING_MACROS))
GATING_CASE_TEST_forward_x1_valid_no_reset := reset
GATING_CASE_FAILS_forward_x1_valid_no_reset := $(addsuffix @wclk,$(GATING_MACROS))
GATING_CASE_TEST_column7_r_gate_test_enable_high := workload
GATING_CASE_FAILS_column7_r_gate_test_enable_high := gating_tb.bench.dut.g_column[7].u_column.u_r_gate.u_icg
GATING_CASE_TEST_read_gate_test_enable_low := scan
GATING_CASE_FAILS_read_gate_test_enable_low := $(addsuffix @rclk,$(GATING_MACROS))

# Bench run alone on each case, by its test
GATING_CASE_BENCH_workload := acc_slice_tb
GATING_CASE_BENCH_random := acc_slice_tb
GATING_CASE_BENCH_reset := acc_slice_tb
GATING_CASE_BENCH_scan := gating_scan_bench

.PHONY: test-lp-gating-check $(addprefix test-lp-gating-check-,$(GATING_CASES))

test-lp-gating-check: $(addprefix test-lp-gating-check-,$(GATING_CASES))

# $(1) case, $(2) its folder
define gating_case
test-lp-gating-check-$(1): $(LP_SOURCE)/applied $(GATING_BENCH) tests/cases/lp/$(1).patch $(LP_ICG_MODEL) $(MACRO_MODEL)
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(LP_SOURCE)/rtl $(2)/
	patch -d $(2) -p1 --quiet --no-backup-if-mismatch < tests/cases/lp/$(1).patch
	@$$(call run_gating,$(2),$(RTL_SIMULATE),$(LP_ICG_MODEL) $(MACRO_MODEL) $(addprefix $(2)/,$(LP_RTL_FILES)),$(GATING_CASE_TEST_$(1))); \
	fails=$$$$(grep -E ': [0-9]+ enabled cycles, .* FAIL$$$$' $(2)/sim.log | sed 's/: .*//' | LC_ALL=C sort | paste -sd '|'); \
	if [ "$$$$(cat $(2)/status)" != 0 ] && grep -q "^GATING FAIL [1-9]" $(2)/sim.log && ! grep -q "^GATING PASS" $(2)/sim.log \
	  && [ "$$$$fails" = "$(subst @, ,$(subst $(space),|,$(GATING_CASE_FAILS_$(1))))" ]; then \
	  grep -E ' FAIL$$$$|^register-bank gates: |^GATING' $(2)/sim.log; \
	  echo "gating check: $(1) caught (exit $$$$(cat $(2)/status))"; \
	else \
	  tail -30 $(2)/sim.log; echo "gating check: $(1) missed (exit $$$$(cat $(2)/status))"; exit 1; \
	fi
	@$(GATING_TIMEOUT) $(RTL_SIMULATE) --top $(GATING_CASE_BENCH_$(GATING_CASE_TEST_$(1))) \
	  $(GATING_BENCH_FILES) tests/gating/gating_scan_bench.sv $(LP_ICG_MODEL) $(MACRO_MODEL) \
	  $(addprefix $(2)/,$(LP_RTL_FILES)) +test=$(GATING_CASE_TEST_$(1)) > $(2)/bench.log 2>&1; \
	echo "bench alone on $(1) (exit $$$$?): $$$$(tail -1 $(2)/bench.log)"
endef

$(foreach case,$(GATING_CASES),$(eval $(call gating_case,$(case),$(GATING_DIR)/$(case))))
