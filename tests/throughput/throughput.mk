# Throughput of back-to-back tiles at every legal size, on release 1.5

TILE_SWEEP_DIR := $(LP_DIR)/checks/tile_sweep
TILE_SWEEP_BENCH := tests/throughput/tile_sweep_bench.sv
TILE_SWEEP_TIMEOUT := timeout 120

# 126 sizes (3 to 128 rows) at two and three passes
TILE_SWEEP_WORKLOADS := 252
TILE_SWEEP_CLEAN := tile sweep summary: $(TILE_SWEEP_WORKLOADS) workloads, 0 with stall cycles, 0 with beat errors, \
	0 timed out, 0 stall cycles in all,
TILE_SWEEP_LINE := ^rows [0-9]+ passes [0-9]+: [0-9]+ tiles, .* beats(,| \(.*\),) (pass|FAIL|TIME-OUT)$$

# $(1) folder, $(2) simulator command, $(3) design files and models
define run_tile_sweep
	$(TILE_SWEEP_TIMEOUT) $(2) --top tile_sweep_bench $(TILE_SWEEP_BENCH) $(3) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/status
endef

# A pass needs exit 0, a line for every workload and the clean summary, so a run that cannot start or stops early
# fails. $(1) folder, $(2) label
define judge_tile_sweep
	lines=$$(grep -cE '$(TILE_SWEEP_LINE)' $(1)/sim.log); \
	summary=$$(grep '^tile sweep summary: ' $(1)/sim.log); \
	passed=$$(grep -E '$(TILE_SWEEP_LINE)' $(1)/sim.log | grep -cE ', pass$$'); \
	if [ "$$(cat $(1)/status)" = 0 ] && [ "$$lines" = $(TILE_SWEEP_WORKLOADS) ] && [ "$$passed" = $(TILE_SWEEP_WORKLOADS) ] \
	  && echo "$$summary" | grep -q "^$(TILE_SWEEP_CLEAN)" \
	  && [ "$$(tail -1 $(1)/sim.log)" = "SWEEP PASS" ]; then \
	  echo "$$summary"; echo "tile sweep: $(2) passes"; \
	else \
	  grep -vE ', pass$$' $(1)/sim.log | tail -40; \
	  echo "tile sweep: FAIL on $(2) (exit $$(cat $(1)/status), $$lines of $(TILE_SWEEP_WORKLOADS) workload lines)"; exit 1; \
	fi
endef

.PHONY: lp-tile-sweep lp-tile-sweep-netlist test-lp-tile-sweep

lp-tile-sweep: $(LP_SOURCE)/applied $(TILE_SWEEP_BENCH) $(LP_ICG_MODEL) $(MACRO_MODEL)
	rm -rf $(TILE_SWEEP_DIR)/rtl
	mkdir -p $(TILE_SWEEP_DIR)/rtl
	@$(call run_tile_sweep,$(TILE_SWEEP_DIR)/rtl,$(RTL_SIMULATE),$(LP_ICG_MODEL) $(MACRO_MODEL) $(LP_RTL)); \
	$(call judge_tile_sweep,$(TILE_SWEEP_DIR)/rtl,the release 1.5 RTL)

# Zero-delay run on the Vt recovery's netlist, as in the BF16 zero test
lp-tile-sweep-netlist: $(LP_SOURCE)/applied $(TILE_SWEEP_BENCH) $(GATE_MODELS)
	@test -f $(LP_BASE_NETLIST) || { echo "tile sweep: $(LP_BASE_NETLIST) is missing"; exit 1; }
	rm -rf $(TILE_SWEEP_DIR)/netlist
	mkdir -p $(TILE_SWEEP_DIR)/netlist
	@$(call run_tile_sweep,$(TILE_SWEEP_DIR)/netlist,$(GATE_SIMULATE),$(LP_BASE_NETLIST) $(GATE_MODELS)); \
	$(call judge_tile_sweep,$(TILE_SWEEP_DIR)/netlist,the netlist $(LP_BASE_NETLIST))

# Planted case: the RTL without the drain's per-row read wait, which holds the first overwrite rows of every second
# tile at 3 and 4 rows with two passes. The sweep must run to its end and fail on exactly those workloads, on stall
# cycles alone.
TILE_SWEEP_BEFORE := $(TILE_SWEEP_DIR)/before
TILE_SWEEP_BEFORE_PATCHES := $(filter-out eco/drain_row_wait.patch,$(LP_PATCHES))
TILE_SWEEP_BEFORE_STALLS := 3x2 4x2

test-lp-tile-sweep: $(METAL_SOURCE)/applied $(TILE_SWEEP_BEFORE_PATCHES) $(TILE_SWEEP_BENCH) $(LP_ICG_MODEL) $(MACRO_MODEL)
	rm -rf $(TILE_SWEEP_BEFORE)
	mkdir -p $(TILE_SWEEP_BEFORE)/src
	cp -r $(METAL_SOURCE)/rtl $(TILE_SWEEP_BEFORE)/src/
	for patch in $(TILE_SWEEP_BEFORE_PATCHES); do \
	  patch -d $(TILE_SWEEP_BEFORE)/src -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@$(call run_tile_sweep,$(TILE_SWEEP_BEFORE),$(RTL_SIMULATE),$(LP_ICG_MODEL) $(MACRO_MODEL) \
	  $(addprefix $(TILE_SWEEP_BEFORE)/src/,$(LP_RTL_FILES))); \
	lines=$$(grep -cE '$(TILE_SWEEP_LINE)' $(TILE_SWEEP_BEFORE)/sim.log); \
	stalled=$$(sed -nE 's/^rows ([0-9]+) passes ([0-9]+): .*, FAIL$$/\1x\2/p' $(TILE_SWEEP_BEFORE)/sim.log | paste -sd ' '); \
	others=$$(grep -E '$(TILE_SWEEP_LINE)' $(TILE_SWEEP_BEFORE)/sim.log | grep -cvE ', pass$$|, ([0-9]+) of \1 beats, FAIL$$'); \
	grep -E ', FAIL$$|, TIME-OUT$$|^  [0-9]+ stall cycles|^tile sweep summary: |^SWEEP' $(TILE_SWEEP_BEFORE)/sim.log; \
	if [ "$$(cat $(TILE_SWEEP_BEFORE)/status)" != 0 ] && [ "$$lines" = $(TILE_SWEEP_WORKLOADS) ] \
	  && grep -q "^SWEEP FAIL" $(TILE_SWEEP_BEFORE)/sim.log && [ "$$others" = 0 ] \
	  && [ "$$stalled" = "$(TILE_SWEEP_BEFORE_STALLS)" ]; then \
	  echo "tile sweep: the RTL without eco/drain_row_wait.patch fails on $$stalled (rows x passes), as expected"; \
	else \
	  tail -20 $(TILE_SWEEP_BEFORE)/sim.log; \
	  echo "tile sweep: planted case missed (exit $$(cat $(TILE_SWEEP_BEFORE)/status), $$lines workload lines," \
	    "failing: $${stalled:-none}, expected $(TILE_SWEEP_BEFORE_STALLS))"; exit 1; \
	fi
