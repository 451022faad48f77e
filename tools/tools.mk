# Tool commands for synthesis, layout, simulation and equivalence

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy
OPENROAD := openroad

# Synthesis
$(SYNTH_DIR)/acc_slice.v: $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=acc_slice SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log

# Layout through OpenROAD-flow-scripts, with the synthesized netlist in place of its own synthesis
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(ORFS_DIR) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/acc_slice.v

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/acc_slice.v $(SDC_FUNC)
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/acc_slice.v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha256
	$(ORFS) do-place

# Clock tree, routing and the final views. Each stage restarts only when its input database or hooks change.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha256
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha256
	$(ORFS) do-grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/finish.sha256
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Timing of a routed design at both corners, in each mode, on its final extraction, and its clock measured at
# every corner and mode, one session each. $(1) output folder, $(2) database, $(3) DEF, $(4) SPEF.
CHECK_CLOCK = LEFS="$(LEFS)" $(LAYOUT) -threads $(THREADS) -exit -no_init scripts/check_clock.tcl

define routed_reports
$(1)/route_timing.rpt: $(2) $(4) $$(SDC_FUNC) $$(SDC_SHIFT) flow/report_routed_timing.tcl
	for mode in func shift; do \
	  case $$$$mode in func) sdc=$$(SDC_FUNC);; shift) sdc=$$(SDC_SHIFT);; esac; \
	  ODB=$(2) SPEF=$(4) SLOW_LIBS="$$(SLOW_LIBS)" FAST_LIBS="$$(FAST_LIBS)" MODE=$$$$mode SDC=$$$$sdc \
	    REPORT=$(1)/route_timing.$$$$mode $$(LAYOUT) -threads $$(THREADS) -exit -no_init flow/report_routed_timing.tcl \
	    > $(1)/route_timing.$$$$mode.log 2>&1 || { tail -30 $(1)/route_timing.$$$$mode.log; exit 1; }; \
	done
	cat $(1)/route_timing.func $(1)/route_timing.shift > $$@
	cat $$@

$(1)/clock.rpt: $(3) $(4) scripts/check_clock.tcl $$(SDC_FUNC) $$(SDC_SHIFT)
	rm -f $$@.log
	for corner in slow typical fast; do \
	  case $$$$corner in slow) libs="$$(SLOW_LIBS)";; typical) libs="$$(TYPICAL_LIBS)";; fast) libs="$$(FAST_LIBS)";; esac; \
	  for mode in func shift; do \
	    case $$$$mode in func) sdc=$$(SDC_FUNC);; shift) sdc=$$(SDC_SHIFT);; esac; \
	    DEF=$(3) SPEF=$(4) LIBS="$$$$libs" CORNER=$$$$corner MODE=$$$$mode SDC=$$$$sdc $$(CHECK_CLOCK) >> $$@.log 2>&1 \
	      || { grep -E "^(Clock|FAIL)|rror" $$@.log; exit 1; }; \
	  done; \
	done
	grep -E "^Clock" $$@.log > $$@
	cat $$@
endef

$(eval $(call routed_reports,$(FLOW_OUT),$(RESULTS)/6_final.odb,$(FLOW_OUT)/final.def,$(FLOW_OUT)/final.spef))

# The clock check must fail on a clock-path slew limit that the routed tree exceeds
test-clock-check: $(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef scripts/check_clock.tcl
	@DEF=$(FLOW_OUT)/final.def SPEF=$(FLOW_OUT)/final.spef LIBS="$(TYPICAL_LIBS)" CORNER=typical MODE=func SDC=$(SDC_FUNC) \
	  LIMITS=tests/cases/clock/tight_slew.sdc $(CHECK_CLOCK) > $(FLOW_OUT)/clock_negative.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL clock slew" $(FLOW_OUT)/clock_negative.log; then \
	  echo "clock check: tight slew limit caught"; else echo "clock check: tight slew limit missed"; exit 1; fi

# Placed database as DEF, timing at placement, flow checks
$(FLOW_OUT)/placed.def: $(RESULTS)/3_place.odb
	@mkdir -p $(FLOW_OUT)
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(LAYOUT) -exit -no_init flow/write_def.tcl > $(FLOW_OUT)/write_def.log 2>&1 || (tail $(FLOW_OUT)/write_def.log; exit 1)

$(FLOW_OUT)/place_timing.rpt: $(RESULTS)/3_place.odb $(SDC_FUNC) flow/report_timing.tcl
	ODB=$(RESULTS)/3_place.odb SDC=$(SDC_FUNC) LIBS="$(SLOW_LIBS)" REPORT=$@ \
	$(LAYOUT) -threads $(THREADS) -exit -no_init flow/report_timing.tcl > $(FLOW_OUT)/place_timing.log 2>&1 || (tail $(FLOW_OUT)/place_timing.log; exit 1)

# Flow checks: constraints in each mode, where a warning while the SDC is read fails too, then placement and supplies
$(FLOW_OUT)/checks/%.constraints: $(RESULTS)/3_place.odb flow/check_constraints.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(FLOW_OUT)/checks
	ODB=$(RESULTS)/3_place.odb SDC=$(SDC_$*) LIBS="$(SLOW_LIBS)" REPORT=$(FLOW_OUT)/checks/$*.check_setup $(MODE_ENV_$*) \
	$(LAYOUT) -threads $(THREADS) -exit -no_init flow/check_constraints.tcl > $@.log 2>&1 || (tail -30 $@.log; exit 1)
	@if sed -n '/^SDC read begin/,/^SDC read end/p' $@.log | grep -E "WARNING|ERROR"; then \
	  echo "$*: the SDC warns while it is read"; exit 1; fi
	mv $@.log $@

$(FLOW_OUT)/checks/layout: $(RESULTS)/3_place.odb flow/check_layout.tcl
	@mkdir -p $(FLOW_OUT)/checks
	ODB=$(RESULTS)/3_place.odb $(LAYOUT) -threads $(THREADS) -exit -no_init flow/check_layout.tcl > $@.log 2>&1 || (tail -30 $@.log; exit 1)
	mv $@.log $@

# Layout picture, drawn by OpenROAD from the DEF
$(FLOW_OUT)/placed.png: $(FLOW_OUT)/placed.def flow/picture.tcl
	DEF=$< LEFS="$(LEFS)" IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 || (tail $(FLOW_OUT)/picture.log; exit 1)

# Equivalence of the placed netlist with the RTL. eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level down. Where the reference holds x, the netlist may take
# any value there (golden_x: dont_care), and the findings that caused it are printed. Only exit 0 passes.
EQUIVALENCE_DIR := $(FLOW_OUT)/eqcheck
$(EQUIVALENCE_DIR)/passed: $(RESULTS)/3_place.odb $(RTL_FILES) tools/eqcheck_job.yaml tools/eqcheck_netlist.tcl
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS) ref --top acc_slice $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/ref.found -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	  || (tail $(EQUIVALENCE_DIR)/ref.log; exit 1)
	ODB=$(RESULTS)/3_place.odb NETLIST=$(EQUIVALENCE_DIR)/in/net.v \
	  $(LAYOUT) -exit -no_init tools/eqcheck_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1 || (tail $(EQUIVALENCE_DIR)/netlist.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	if grep -E "^(x|undriven|full_case|parallel_case) " $(EQUIVALENCE_DIR)/in/ref.found; then golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck_job.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || (tail -30 run.log; exit 1)
	tail -3 $(EQUIVALENCE_DIR)/run.log
	touch $@

# Outline for the current netlist, to be copied into the layout settings when the outline is frozen
outline: $(SYNTH_DIR)/acc_slice.v
	TECH_LEF=$(firstword $(LEFS)) LEFS="$(wordlist 2,$(words $(LEFS)),$(LEFS))" NETLIST=$< \
	$(LAYOUT) -exit -no_init flow/outline.tcl 2>&1 | grep -E "^(Cells|Core|export)"

# Static IR drop estimate at the typical supply
$(FLOW_OUT)/place_ir.rpt: $(RESULTS)/3_place.odb flow/report_ir.tcl flow/pdn.tcl
	ODB=$(RESULTS)/3_place.odb SDC=$(SDC_FUNC) LIBS="$(SLOW_LIBS)" SUPPLY_VOLTAGE=0.7 \
	$(LAYOUT) -threads $(THREADS) -exit -no_init flow/report_ir.tcl > $@.log 2>&1 || (tail $@.log; exit 1)
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $@.log > $@

# Every tool named above must be installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(SIMULATOR) $(OPENROAD); do \
	  command -v $$tool > /dev/null || { echo "required tool $$tool is not installed"; exit 1; }; done

# Hand-off views, each in a session of its own. The abstract closes M1 to M7 except within 1 um of the edge,
# where the core's router reaches the pins, and keeps the M8 and M9 straps as drawn, so that the core's grid can
# pass between them.
VIEW_ABSTRACT = ABSTRACT_OPTIONS="-edge_detail $(ABSTRACT_EDGE_BAND)" $(LAYOUT) -threads $(THREADS) -exit -no_init flow/write_abstract.tcl
VIEW_TIMING = $(LAYOUT) -threads $(THREADS) -exit -no_init flow/write_views.tcl

# Vt recovery sessions, and the flow's final report and GDS on the ECO database
ECO_SESSION = $(LAYOUT) -threads $(THREADS) -exit -no_init
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/acc_slice.v

# Metal-only ECO of release 1.4: the flow's final report and GDS on its database
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(METAL_DIR)/orfs OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/acc_slice.v

# Synthesis of a patched copy of the RTL. $(1) output folder, $(2) RTL files.
define synthesize
	@mkdir -p $(1)
	SYNTH_TOP=acc_slice SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" \
	SYNTH_RTL="$(2)" SYNTH_SDC=$(SDC_FUNC) \
	$(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	@grep -E "FLOW-04[0-2]" $(1)/synth.log
endef

# Files of the equivalence job, for the rules that depend on them
EQUIVALENCE_JOB_FILES := tools/eqcheck_job.yaml tools/eqcheck_netlist.tcl

# Equivalence of a layout database with RTL, as for the placed design. $(1) folder, $(2) database, $(3) RTL
# files, $(4) stage netlists of the RTL's synthesis, which serve as hints.
define equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top acc_slice $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || (tail $(1)/ref.log; exit 1)
	ODB=$(2) NETLIST=$(1)/in/net.v $(LAYOUT) -exit -no_init tools/eqcheck_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || (tail $(1)/netlist.log; exit 1)
	cp -r $(4) $(1)/in/stages
	if grep -E "^(x|undriven|full_case|parallel_case) " $(1)/in/ref.found; then golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck_job.yaml > $(1)/job.yaml
endef

define prove_equivalence
	$(call equivalence_job,$(1),$(2),$(3),$(4))
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || (tail -30 run.log; exit 1)
	tail -3 $(1)/run.log
endef

# The same proof on a netlist known to be wrong must end in a counterexample, not in an error
define prove_inequivalence
	$(call equivalence_job,$(1),$(2),$(3),$(4))
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > status
	tail -3 $(1)/run.log
	@test "$$(cat $(1)/status)" = 1 && grep -q "Verdict: NOT-EQUIVALENT" $(1)/run.log \
	  || { echo "equivalence: the wrong netlist was not refuted"; exit 1; }
	@echo "equivalence: the wrong netlist was refuted"
endef

# INT8 range ECO: the flow's final report and GDS on its database
INT8_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(INT8_DIR)/orfs OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/acc_slice.v

# Hand-off SDC sessions. They run in OpenROAD, whose timer is sign-off's, and read the routed DEF, since OpenROAD
# can't read laypnr's database.
VIEW_SDC_SESSION = $(OPENROAD) -threads $(THREADS) -exit -no_init
