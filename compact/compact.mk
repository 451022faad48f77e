# Compact outline (release 1.3): the release 1.1 function at 850 MHz on a 2:1 core at 65% starting utilization.
# Every stage runs in a make of its own with the derivative's build folder, sources and layout settings, so the
# released builds are never touched.

COMPACT_DIR := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_RTL := $(addprefix $(COMPACT_SRC)/,$(RTL_FILES))
# RTL changes that the derivative's timing needs go in this patch, applied after the INT8 patch
COMPACT_PATCH := compact/timing.patch
COMPACT_SETTINGS := flow/compact/config.mk
COMPACT_UTILIZATION := 0.65

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_DIR) RTL_FILES="$(COMPACT_RTL)" XCHECK_RTL="$(COMPACT_RTL)" \
	FLOW_CONFIG=$(COMPACT_SETTINGS) FLOW_CONFIG_FILES="flow/config.mk $(COMPACT_SETTINGS)" \
	CTS_SCRIPTS="$(CTS_SCRIPTS) flow/compact/post_cts.tcl flow/compact/port_clock.tcl flow/g950/shift_hold.tcl" \
	ROUTE_SCRIPTS="$(ROUTE_SCRIPTS) flow/g950/post_global_route.tcl flow/g950/shift_hold.tcl" \
	FLOW_CHECK_MODES="func shift" SIGNOFF_CONFIG=signoff/acc_slice_compact.toml \
	FLOORPLAN_SETTINGS=$(COMPACT_SETTINGS) FLOORPLAN_TARGET=$(COMPACT_UTILIZATION) \
	ECO_WNS_LOSS=$(COMPACT_ECO_WNS_LOSS) ECO_SETTINGS_FILE=$(COMPACT_DIR)/eco_settings.txt

# Vt recovery rules, those of the 850 MHz design
COMPACT_ECO_WNS_LOSS := 1

COMPACT_ECO_SETTINGS := ECO_WNS_LOSS=$(COMPACT_ECO_WNS_LOSS)
$(COMPACT_DIR)/eco_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(COMPACT_ECO_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sources: the INT8 copy of the RTL, testbench and tests, with the timing patch on top
STAMP_SOURCES_compact_source = $(INT8_PATCH) $(wildcard $(COMPACT_PATCH)) $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst) \
	$(wildcard tests/*.py tests/*.sv tests/*.rst tests/*/*.sv)

$(COMPACT_SRC)/applied: $(STAMPS)/compact_source.sha256 $(INT8_SRC)/applied
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(INT8_SRC)/rtl $(INT8_SRC)/tb $(INT8_SRC)/tests $(COMPACT_SRC)/
	$(if $(wildcard $(COMPACT_PATCH)),patch -d $(COMPACT_SRC) -p1 --quiet --no-backup-if-mismatch < $(COMPACT_PATCH))
	touch $@

.PHONY: compact-source compact-synth compact-outline compact-place compact-route compact-ci-flow compact-eco

compact-source: $(COMPACT_SRC)/applied

compact-synth: $(COMPACT_SRC)/applied
	+$(COMPACT_MAKE) synth

compact-outline: $(COMPACT_SRC)/applied
	+OUTLINE_UTILIZATION=$(COMPACT_UTILIZATION) $(COMPACT_MAKE) outline

compact-place: $(COMPACT_SRC)/applied
	+$(COMPACT_MAKE) place-views

compact-route: $(COMPACT_SRC)/applied
	+$(COMPACT_MAKE) route-views

# Flow through placement with the constraint and floorplan checks, equivalence and early sign-off, and the
# floorplan check on the released outline, which misses the derivative's utilization
compact-ci-flow: $(COMPACT_SRC)/applied
	+$(COMPACT_MAKE) ci-flow
	+$(MAKE) --no-print-directory test-compact-floorplan-check

# Vt recovery ECO on the derivative's routed database, by the 850 MHz method, into build/compact/eco
compact-eco: $(COMPACT_SRC)/applied $(COMPACT_DIR)/eco_settings.txt
	+$(COMPACT_MAKE) route-views eco

COMPACT_CLOSED_DEF := $(COMPACT_DIR)/flow/final.def
COMPACT_CLOSED_NETLIST := $(COMPACT_DIR)/flow/final.v

# The floorplan check with the derivative's target must fail on the released outline (52.9% against 65%). The DEF
# and netlist are built by the derivative's own make, so they are named here without rules: the placed DEF in CI,
# the routed one after routing.
.PHONY: test-compact-floorplan-check
COMPACT_FLOORPLAN_DEF := $(COMPACT_DIR)/flow/placed.def
test-compact-floorplan-check:
	@for file in $(COMPACT_FLOORPLAN_DEF) $(COMPACT_DIR)/flow/synth/acc_slice.v; do \
	  test -f $$file || { echo "floorplan check: $$file is missing"; exit 1; }; done
	@mkdir -p $(COMPACT_DIR)/checks
	@python3 scripts/check_floorplan.py --target $(COMPACT_UTILIZATION) --lef $(filter-out %tech_1x_201209.lef,$(LEFS)) \
	  --def $(COMPACT_FLOORPLAN_DEF) --settings flow/config.mk --netlist $(COMPACT_DIR)/flow/synth/acc_slice.v \
	  > $(COMPACT_DIR)/checks/floorplan_released.log; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL utilization: .* (target 65% within 1%)" $(COMPACT_DIR)/checks/floorplan_released.log; then \
	  echo "floorplan check: released outline caught at the 65% target"; \
	else cat $(COMPACT_DIR)/checks/floorplan_released.log; echo "floorplan check: released outline missed"; exit 1; fi

# Own checks on the closed derivative: scan shift, four-state reset and Vt mix (SLVT at most 28%) on the routed
# netlist, the floorplan with its 65% utilization, and the clock slew check with its bad case
.PHONY: compact-closed-checks compact-eco-checks
compact-closed-checks: $(COMPACT_SRC)/applied
	+$(COMPACT_MAKE) route-views
	+$(COMPACT_MAKE) side-checks CHECK_DEF=$(COMPACT_CLOSED_DEF) CHECK_NETLIST=$(COMPACT_CLOSED_NETLIST)
	+$(COMPACT_MAKE) check-floorplan FLOORPLAN_CHECK_DEF=$(COMPACT_CLOSED_DEF) test-floorplan-check test-clock-check
	+$(MAKE) --no-print-directory test-compact-floorplan-check COMPACT_FLOORPLAN_DEF=$(COMPACT_CLOSED_DEF)

# Own checks on the Vt recovery (RVT at least 35%), and its hand-off views with their checks
compact-eco-checks: $(COMPACT_SRC)/applied $(COMPACT_DIR)/eco_settings.txt
	+$(COMPACT_MAKE) route-views
	+$(COMPACT_MAKE) eco-checks

# Setup slack by path group at placement (ideal clock) and on the routed extraction (built tree)
COMPACT_RESULTS := $(COMPACT_DIR)/flow/orfs/results/asap7/acc_slice/base
.PHONY: compact-groups compact-place-groups
compact-groups: $(COMPACT_DIR)/flow/place_groups.rpt $(COMPACT_DIR)/flow/route_groups.rpt
compact-place-groups: $(COMPACT_DIR)/flow/place_groups.rpt

$(COMPACT_DIR)/flow/place_groups.rpt: $(COMPACT_RESULTS)/3_place.odb flow/g950/report_groups.tcl $(SDC_FUNC)
	ODB=$< SDC=$(SDC_FUNC) LIBS="$(SLOW_LIBS)" REPORT=$@ \
	  $(LAYOUT) -threads $(THREADS) -exit -no_init flow/g950/report_groups.tcl > $@.log 2>&1 || (tail $@.log; exit 1)
	cat $@

$(COMPACT_DIR)/flow/route_groups.rpt: $(COMPACT_DIR)/flow/final.def $(COMPACT_DIR)/flow/final.spef \
		flow/g950/report_groups.tcl $(SDC_FUNC)
	DEF=$(COMPACT_DIR)/flow/final.def SPEF=$(COMPACT_DIR)/flow/final.spef LEFS="$(LEFS)" PROPAGATED=1 SDC=$(SDC_FUNC) \
	  LIBS="$(SLOW_LIBS)" REPORT=$@ \
	  $(LAYOUT) -threads $(THREADS) -exit -no_init flow/g950/report_groups.tcl > $@.log 2>&1 || (tail $@.log; exit 1)
	cat $@

# Pictures and timing profile for the run records
.PHONY: compact-pictures compact-profile
compact-pictures: $(COMPACT_SRC)/applied
	+$(COMPACT_MAKE) route-views vt-maps

compact-profile: $(COMPACT_SRC)/applied
	+$(COMPACT_MAKE) profile
	+$(COMPACT_MAKE) profile PROFILE_DEF=$(COMPACT_DIR)/eco/final.def PROFILE_SPEF=$(COMPACT_DIR)/eco/final.spef \
	  PROFILE_DIR=$(COMPACT_DIR)/profile/eco

# Floorplan figures for the plan and the run records: cell and row area by region on the released closed layout
# (r12) and on the derivative, the global-route congestion map, and the clock arrival at the port registers
.PHONY: compact-regions compact-congestion compact-port-clock
CELL_LEFS = $(filter-out %tech_1x_201209.lef,$(LEFS))

compact-regions:
	@for def in $(FLOW_OUT)/final.def $(COMPACT_DIR)/flow/placed.def $(COMPACT_DIR)/flow/final.def; do \
	  echo "$$def"; $(PYTHON) scripts/region_area.py --def $$def --lef $(CELL_LEFS) || exit 1; done

compact-congestion: $(COMPACT_DIR)/flow/congestion.png

$(COMPACT_DIR)/flow/congestion.png: $(COMPACT_RESULTS)/5_1_grt.odb $(COMPACT_DIR)/flow/final.def scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --guide $(COMPACT_RESULTS)/route.guide --tech-lef $(firstword $(LEFS)) \
	  --def $(COMPACT_DIR)/flow/final.def --title "acc_slice compact outline, global-route guides" \
	  --svg $(@:.png=.svg) --summary $(@:.png=.txt)
	convert $(@:.png=.svg) -resize 1200x $@
	head -20 $(@:.png=.txt)

compact-port-clock:
	@for dir in $(FLOW_OUT) $(COMPACT_DIR)/flow; do \
	  echo "$$dir"; DEF=$$dir/final.def SPEF=$$dir/final.spef LEFS="$(LEFS)" LIBS="$(SLOW_LIBS)" SDC=$(SDC_FUNC) \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init scripts/port_clock.tcl > $$dir/port_clock.log 2>&1 \
	    || { tail $$dir/port_clock.log; exit 1; }; \
	  sed -n '/^group/,$$p' $$dir/port_clock.log; done
