# INT8 range ECO (release 1.1) on the released Vt recovery database, built into its own folder

INT8_DIR := $(BUILD)/eco_int8
INT8_SRC := $(INT8_DIR)/src
INT8_RESULTS := $(INT8_DIR)/orfs/results/asap7/acc_slice/base
INT8_PATCH := eco/int8_range.patch
INT8_RTL := $(addprefix $(INT8_SRC)/,$(RTL_FILES))
RELEASED_ODB := $(ECO_RESULTS)/6_final.odb
RELEASED_SPEF := $(ECO_RESULTS)/6_final.spef

.PHONY: eco-int8 eco-int8-source eco-int8-function eco-int8-timing eco-int8-checks eco-int8-views eco-int8-fault

# Patched copy of the RTL and its tests. The vectors are made again by the patched generator.
STAMP_SOURCES_int8_source = $(INT8_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst) \
	$(wildcard tests/*.py tests/*.sv tests/*.rst tests/*/*.sv)

$(INT8_SRC)/applied: $(STAMPS)/int8_source.sha256
	rm -rf $(INT8_SRC)
	mkdir -p $(INT8_SRC)
	cp -r rtl tb tests $(INT8_SRC)/
	patch -d $(INT8_SRC) -p1 --quiet --no-backup-if-mismatch < $(INT8_PATCH)
	cd $(INT8_SRC) && $(PYTHON) tests/gen_vectors.py --out tests/cases > $(abspath $(INT8_DIR))/vectors.log
	touch $@

eco-int8-source: $(INT8_SRC)/applied

# Sign-off's function checks on the patched RTL and testbench
.PHONY: signoff-function-int8
signoff-function-int8: $(INT8_SRC)/applied
	signoff run signoff/acc_slice_eco_int8.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(BUILD)/signoff/function_int8

# Synthesis of the patched RTL, for the equivalence of sign-off. It follows the content of its sources, since the
# copy is remade whenever a test file changes.
STAMP_SOURCES_int8_reference = $(INT8_RTL) $(SDC_FUNC) tools/synth.tcl flow/cells.mk
$(STAMPS)/int8_reference.sha256: $(INT8_SRC)/applied
$(INT8_DIR)/synth/acc_slice.v: $(STAMPS)/int8_reference.sha256
	$(call synthesize,$(INT8_DIR)/synth,$(INT8_RTL))

# Reference model of the patched copy against its vectors
INT8_MODEL_CHECK := $(INT8_DIR)/model/obj/Vmodel_check_tb

$(INT8_MODEL_CHECK): $(INT8_SRC)/applied
	rm -rf $(INT8_DIR)/model
	mkdir -p $(INT8_DIR)/model/obj
	$(VERILATOR) --binary -j 4 -Wno-fatal --top-module model_check_tb -Mdir $(INT8_DIR)/model/obj \
	  $(INT8_SRC)/tb/acc_ref_pkg.sv $(INT8_SRC)/tests/model_check_tb.sv > $(INT8_DIR)/model/build.log 2>&1 \
	  || (tail -20 $(INT8_DIR)/model/build.log; exit 1)

$(INT8_DIR)/model/passed: $(INT8_MODEL_CHECK)
	$(INT8_MODEL_CHECK) +cases=$(INT8_SRC)/tests/cases | tee $(INT8_DIR)/model/run.log
	grep -q "model check: [0-9]* vectors, 0 mismatches, 0 file errors" $(INT8_DIR)/model/run.log
	touch $@

# The release 1.0 testbench, changed only to write SET_MODE bit 2 as 0, on the patched RTL
INT8_BENCH_FILES := tb/acc_ref_pkg.sv tb/acc_model.sv tb/acc_stimulus.sv tb/acc_slice_tb.sv
INT8_BENCH_RUNS := workload forward random:1 random:2 random:3 small config backpressure skid corners arith reset
INT8_COMPAT := $(INT8_DIR)/compat

$(INT8_COMPAT)/passed: $(INT8_SRC)/applied eco/tb_1_0_range_clear.patch
	rm -rf $(INT8_COMPAT)
	mkdir -p $(INT8_COMPAT)
	cp -r tb $(INT8_COMPAT)/
	patch -d $(INT8_COMPAT) -p1 --quiet --no-backup-if-mismatch < eco/tb_1_0_range_clear.patch
	@status=0; \
	for run in $(INT8_BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; \
	  plusargs="+test=$$test"; if [ "$$seed" != "$$run" ]; then plusargs="$$plusargs +seed=$$seed"; fi; \
	  $(ASSERTION_TIMEOUT) $(RTL_SIMULATE) --top acc_slice_tb $(addprefix $(INT8_COMPAT)/,$(INT8_BENCH_FILES)) \
	    $(ICG_MODEL) $(MACRO_MODEL) $(INT8_RTL) $$plusargs > $(INT8_COMPAT)/$$test$$seed.log 2>&1; \
	  if [ "$$(tail -1 $(INT8_COMPAT)/$$test$$seed.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(INT8_COMPAT)/$$test$$seed.log; \
	  then echo "1.0 testbench, bit 2 clear, $$plusargs: pass"; \
	  else echo "1.0 testbench, bit 2 clear, $$plusargs: FAIL"; tail -5 $(INT8_COMPAT)/$$test$$seed.log; status=1; fi; \
	done; \
	exit $$status
	touch $@

eco-int8-function: $(INT8_DIR)/model/passed $(INT8_COMPAT)/passed

# The ECO session: netlist edits, placement of the new cells, hold repair on their nets and routing of the
# changed nets. New cells are RVT, and the libraries' RVT fillers join the others to fill around them.
include eco/int8_settings.mk

STAMP_SOURCES_int8_eco = eco/int8_eco.tcl eco/int8_procs.tcl eco/int8_edits.tcl eco/int8_settings.mk

$(INT8_RESULTS)/6_1_fill.odb: $(RELEASED_ODB) $(STAMPS)/int8_eco.sha256
	@mkdir -p $(@D) $(INT8_DIR)/work
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(@D)/
	$(INT8_ECO_SETTINGS) ODB=$(RELEASED_ODB) ECO_EDITS=eco/int8_edits.tcl OUT_DIR=$(INT8_DIR)/work OUT=$@ \
	  $(ECO_SESSION) eco/int8_eco.tcl > $(INT8_DIR)/eco.log 2>&1 || (tail -30 $(INT8_DIR)/eco.log; exit 1)
	grep -E "^(Fillers|Scan chain [0-9] after|Scan inputs|Setup|Hold)" $(INT8_DIR)/eco.log

$(INT8_RESULTS)/6_final.odb: $(INT8_RESULTS)/6_1_fill.odb $(STAMPS)/finish.sha256
	$(INT8_ORFS) do-6_final.sdc do-6_report

$(INT8_RESULTS)/6_final.gds: $(INT8_RESULTS)/6_final.odb
	$(INT8_ORFS) do-gds

$(INT8_DIR)/final.def $(INT8_DIR)/final.v $(INT8_DIR)/final.spef: $(INT8_DIR)/final.%: $(INT8_RESULTS)/6_final.odb
	cp $(INT8_RESULTS)/6_final.$* $@

$(INT8_DIR)/final.gds: $(INT8_RESULTS)/6_final.gds
	cp $< $@

$(INT8_DIR)/routed.png: $(INT8_DIR)/final.def flow/picture.tcl
	DEF=$< LEFS="$(LEFS)" IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(INT8_DIR)/picture.log 2>&1 || (tail $(INT8_DIR)/picture.log; exit 1)

# Other nets whose wires moved, by layer, against the released DEF
$(INT8_DIR)/wires.txt: $(INT8_DIR)/final.def $(ECO_DIR)/final.def $(INT8_RESULTS)/6_1_fill.odb eco/wire_diff.py
	$(PYTHON) eco/wire_diff.py $(ECO_DIR)/final.def $(INT8_DIR)/final.def --changes $(INT8_DIR)/work/changes.txt > $@.part
	mv $@.part $@
	cat $@

eco-int8: $(INT8_DIR)/final.def $(INT8_DIR)/final.v $(INT8_DIR)/final.spef $(INT8_DIR)/final.gds $(INT8_DIR)/changes.png \
	$(INT8_DIR)/synth/acc_slice.v $(INT8_DIR)/routed.png $(INT8_DIR)/wires.txt $(INT8_DIR)/timing.txt \
	$(INT8_DIR)/equivalence/passed

# Timing before and after, each corner and mode in a session of its own
INT8_TIMING := $(foreach state,before after,$(foreach corner,$(ECO_CORNERS),$(foreach mode,func shift,\
	$(INT8_DIR)/timing/$(state)_$(corner)_$(mode).rpt)))

define int8_timing_rule
$(INT8_DIR)/timing/$(1)_$(2)_$(3).rpt: $(4) $(5) $(SDC_$(3)) eco/vt_timing.tcl
	@mkdir -p $$(@D)
	LIBS="$$(ECO_LIBS_$(2))" ODB=$(4) SPEF=$(5) SDC=$(SDC_$(3)) CORNER=$(2) MODE=$(3) SWAPS= REPORT=$$@ \
	  $$(ECO_SESSION) eco/vt_timing.tcl > $$@.log 2>&1 || (tail -30 $$@.log; exit 1)
endef
$(foreach corner,$(ECO_CORNERS),$(foreach mode,func shift,\
	$(eval $(call int8_timing_rule,before,$(corner),$(mode),$(RELEASED_ODB),$(RELEASED_SPEF))) \
	$(eval $(call int8_timing_rule,after,$(corner),$(mode),$(INT8_RESULTS)/6_final.odb,$(INT8_DIR)/final.spef))))

$(INT8_DIR)/timing.txt: $(INT8_TIMING) eco/timing_table.py
	$(PYTHON) eco/timing_table.py $(INT8_DIR)/timing > $@.part || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

eco-int8-timing: $(INT8_DIR)/timing.txt

$(eval $(call routed_reports,$(INT8_DIR),$(INT8_RESULTS)/6_final.odb,$(INT8_DIR)/final.def,$(INT8_DIR)/final.spef))

# The ECO netlist against the patched RTL
$(INT8_DIR)/equivalence/passed: $(INT8_RESULTS)/6_final.odb $(INT8_DIR)/synth/acc_slice.v \
		$(EQUIVALENCE_JOB_FILES)
	$(call prove_equivalence,$(INT8_DIR)/equivalence,$(INT8_RESULTS)/6_final.odb,$(INT8_RTL),$(INT8_DIR)/synth/stages)
	touch $@

# A planted wrong patch, lane 3 left at the old bound, must fail the equivalence and the 1.1 testbench
INT8_FAULT := $(INT8_DIR)/fault

$(INT8_FAULT)/netlist.v: $(RELEASED_ODB) eco/int8_netlist.tcl eco/int8_procs.tcl eco/int8_edits.tcl \
		tests/cases/int8/wrong_lane.patch
	rm -rf $(INT8_FAULT)
	mkdir -p $(INT8_FAULT)/eco
	cp eco/int8_edits.tcl $(INT8_FAULT)/eco/
	patch -d $(INT8_FAULT) -p1 --quiet --no-backup-if-mismatch < tests/cases/int8/wrong_lane.patch
	! cmp -s eco/int8_edits.tcl $(INT8_FAULT)/eco/int8_edits.tcl
	$(INT8_ECO_SETTINGS) ODB=$(RELEASED_ODB) ECO_EDITS=$(INT8_FAULT)/eco/int8_edits.tcl OUT=$(INT8_FAULT)/netlist.odb \
	  NETLIST=$@ $(ECO_SESSION) eco/int8_netlist.tcl > $(INT8_FAULT)/netlist.log 2>&1 \
	  || (tail -30 $(INT8_FAULT)/netlist.log; exit 1)

eco-int8-fault: $(INT8_FAULT)/netlist.v $(INT8_DIR)/synth/acc_slice.v $(INT8_SRC)/applied $(GATE_MODELS)
	$(call prove_inequivalence,$(INT8_FAULT)/equivalence,$(INT8_FAULT)/netlist.odb,$(INT8_RTL),$(INT8_DIR)/synth/stages)
	$(ASSERTION_TIMEOUT) $(GATE_SIMULATE) --top acc_slice_tb $(addprefix $(INT8_SRC)/,$(INT8_BENCH_FILES)) \
	  $(INT8_FAULT)/netlist.v $(GATE_MODELS) +test=range_edges > $(INT8_FAULT)/bench.log 2>&1; \
	if grep -q "BENCH FAIL.*lane 3: expected ff81, got ff80" $(INT8_FAULT)/bench.log; then \
	  grep -m1 "BENCH FAIL" $(INT8_FAULT)/bench.log; echo "INT8 ECO fault: lane 3 at the old bound caught by the testbench"; \
	else tail -5 $(INT8_FAULT)/bench.log; echo "INT8 ECO fault: lane 3 at the old bound missed by the testbench"; exit 1; fi

# Own checks on the ECO database, and its hand-off views
INT8_VIEWS = VIEWS_DIR=$(INT8_DIR)/views VIEW_ODB=$(INT8_RESULTS)/6_final.odb VIEW_DEF=$(INT8_DIR)/final.def \
	VIEW_NETLIST=$(INT8_DIR)/final.v VIEW_SPEF=$(INT8_DIR)/final.spef VIEW_GDS=$(INT8_DIR)/final.gds \
	VIEW_ROUTE_TIMING=$(INT8_DIR)/route_timing.rpt VIEW_CLOCK_REPORT=$(INT8_DIR)/clock.rpt

eco-int8-views: eco-int8 $(INT8_DIR)/route_timing.rpt $(INT8_DIR)/clock.rpt
	$(MAKE) --no-print-directory $(VIEW_JOBS) views test-views-check $(INT8_VIEWS)

# The frozen table's except list must name exactly the cells that the ECO changed, and fails with one name dropped
.PHONY: eco-int8-except
eco-int8-except: $(INT8_RESULTS)/6_1_fill.odb eco/frozen_except.py signoff/acc_slice_eco_int8.toml
	$(PYTHON) eco/frozen_except.py $(INT8_DIR)/work/changes.txt --check signoff/acc_slice_eco_int8.toml
	@mkdir -p $(INT8_DIR)/bad
	@sed '0,/^  "g_lane\[0\].u_lane.entry_range$$_DFF_P_",$$/{//d}' signoff/acc_slice_eco_int8.toml > $(INT8_DIR)/bad/except.toml
	@! cmp -s signoff/acc_slice_eco_int8.toml $(INT8_DIR)/bad/except.toml
	@if $(PYTHON) eco/frozen_except.py $(INT8_DIR)/work/changes.txt --check $(INT8_DIR)/bad/except.toml \
	  > $(INT8_DIR)/bad/except.log; then cat $(INT8_DIR)/bad/except.log; echo "except check: dropped name missed"; exit 1; \
	elif grep -q "^FAIL not listed under except: g_lane\[0\].u_lane.entry_range" $(INT8_DIR)/bad/except.log; then \
	  echo "except check: dropped name caught"; else cat $(INT8_DIR)/bad/except.log; exit 1; fi

eco-int8-checks: eco-int8 eco-int8-function eco-int8-fault eco-int8-except
	$(MAKE) --no-print-directory side-checks CHECK_DEF=$(INT8_DIR)/final.def CHECK_NETLIST=$(INT8_DIR)/final.v \
	  CHECKS_DIR=$(INT8_DIR)/checks VT_RVT_FLOOR=35 XCHECK_RTL="$(INT8_RTL)"
	$(CHECK_FLOORPLAN) --def $(INT8_DIR)/final.def --settings flow/config.mk --netlist $(INT8_DIR)/synth/acc_slice.v
	$(MAKE) --no-print-directory eco-int8-views

# Pictures for the run record: the changes on the die, and the routed region around lane 0's result logic
.PHONY: eco-int8-pictures
eco-int8-pictures: $(INT8_DIR)/changes.png $(INT8_DIR)/region.png

$(INT8_DIR)/changes.png: $(INT8_DIR)/final.def $(INT8_RESULTS)/6_1_fill.odb eco/change_map.py
	$(PYTHON) eco/change_map.py $< $(INT8_DIR)/work/changes.txt $(INT8_DIR)/changes.svg
	convert $(INT8_DIR)/changes.svg -resize 960x $@

$(INT8_DIR)/region.png: $(INT8_DIR)/final.def eco/region_picture.tcl
	DEF=$< LEFS="$(LEFS)" IMAGE=$(abspath $@) CENTER='g_lane\[0\].u_lane.out_result\[0\]$$_DFF_P_' HALF_WIDTH=10 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init eco/region_picture.tcl > $(INT8_DIR)/region.log 2>&1 \
	  || (tail $(INT8_DIR)/region.log; exit 1)
