# Vt recovery ECO on the closed database, built into its own folder

ECO_DIR := $(BUILD)/eco
ECO_RESULTS := $(ECO_DIR)/orfs/results/asap7/acc_slice/base
CLOSED_ODB := $(RESULTS)/6_final.odb
CLOSED_SPEF := $(RESULTS)/6_final.spef

# A swap must leave 10 ps of setup slack on every path through the cell at SS, and an output slew 20 ps inside the
# libraries' 320 ps limit. Paths that start below the margin may lose 1 ps through the slews and loads of swapped
# neighbours.
ECO_SETUP_MARGIN := 10
ECO_WNS_LOSS := 1
ECO_SWAP_REGISTERS := 1
ECO_SLEW_LIMIT := 300
# Cells whose names match this expression keep their Vt (spare cells, which no path times)
ECO_KEEP_NAMES ?=
# Constraints that only the swaps read, on top of the functional ones
ECO_EXTRA_SDC ?=
# Pins whose fanout keeps its Vt
ECO_KEEP_FANOUT_PINS ?=

.PHONY: eco eco-timing

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/final.gds $(ECO_DIR)/timing.txt \
	$(ECO_DIR)/routed.png

# Swaps chosen at the slow corner in functional mode, the only mode whose setup comes near the period
# A build that sets the swap rules on make's command line names a file that holds them here, so that the swaps are
# chosen again when the rules change
ECO_SETTINGS_FILE ?=

# Where a build sets ECO_HOLD_GUARD to 1 (release 1.5), the slow corner's swaps are then timed for hold at the fast
# corner, in each mode in a session of its own, and every hold path that they leave below the closed layout's worst
# hold takes back the swaps of its cells (eco/vt_hold_guard.tcl). Other builds take the slow corner's swaps as they are.
ECO_HOLD_GUARD ?=
ifeq ($(ECO_HOLD_GUARD),1)
ECO_SETUP_SWAPS := $(ECO_DIR)/swaps_setup.txt
else
ECO_SETUP_SWAPS := $(ECO_DIR)/swaps.txt
endif

$(ECO_SETUP_SWAPS): $(CLOSED_ODB) $(CLOSED_SPEF) $(SDC_FUNC) eco/vt_swap.tcl $(ECO_SETTINGS_FILE) $(ECO_EXTRA_SDC)
	@mkdir -p $(@D)
	LIBS="$(SLOW_LIBS)" ODB=$(CLOSED_ODB) SPEF=$(CLOSED_SPEF) SDC=$(SDC_FUNC) SWAPS=$@.part \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_WNS_LOSS=$(ECO_WNS_LOSS) ECO_SWAP_REGISTERS=$(ECO_SWAP_REGISTERS) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
	  ECO_KEEP_NAMES='$(ECO_KEEP_NAMES)' ECO_EXTRA_SDC='$(ECO_EXTRA_SDC)' \
	  ECO_KEEP_FANOUT_PINS='$(ECO_KEEP_FANOUT_PINS)' $(ECO_SESSION) eco/vt_swap.tcl > $(ECO_DIR)/swap.log 2>&1 || (tail -30 $(ECO_DIR)/swap.log; exit 1)
	mv $@.part $@
	grep -E "^(Clock network|Candidates|Swapped|Setup)" $(ECO_DIR)/swap.log

ifeq ($(ECO_HOLD_GUARD),1)
$(ECO_DIR)/swaps_func.txt: $(ECO_DIR)/swaps_setup.txt $(CLOSED_ODB) $(CLOSED_SPEF) $(SDC_FUNC) eco/vt_hold_guard.tcl
	LIBS="$(FAST_LIBS)" ODB=$(CLOSED_ODB) SPEF=$(CLOSED_SPEF) SDC=$(SDC_FUNC) SWAPS_IN=$< SWAPS=$@.part \
	  $(ECO_SESSION) eco/vt_hold_guard.tcl > $(ECO_DIR)/hold_guard_func.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/hold_guard_func.log; exit 1)
	mv $@.part $@
	grep -E "^(Closed design|Swaps given|Hold)" $(ECO_DIR)/hold_guard_func.log

$(ECO_DIR)/swaps.txt: $(ECO_DIR)/swaps_func.txt $(CLOSED_ODB) $(CLOSED_SPEF) $(SDC_SHIFT) eco/vt_hold_guard.tcl
	LIBS="$(FAST_LIBS)" ODB=$(CLOSED_ODB) SPEF=$(CLOSED_SPEF) SDC=$(SDC_SHIFT) SWAPS_IN=$< SWAPS=$@.part \
	  $(ECO_SESSION) eco/vt_hold_guard.tcl > $(ECO_DIR)/hold_guard_shift.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/hold_guard_shift.log; exit 1)
	mv $@.part $@
	grep -E "^(Closed design|Swaps given|Hold)" $(ECO_DIR)/hold_guard_shift.log
endif

# Timing before and after the swaps, each corner and mode in a session of its own
ECO_CORNERS := ss tt ff
ECO_LIBS_ss = $(SLOW_LIBS)
ECO_LIBS_tt = $(TYPICAL_LIBS)
ECO_LIBS_ff = $(FAST_LIBS)
ECO_TIMING := $(foreach state,before after,$(foreach corner,$(ECO_CORNERS),$(foreach mode,func shift,\
	$(ECO_DIR)/timing/$(state)_$(corner)_$(mode).rpt)))

define eco_timing_rule
$(ECO_DIR)/timing/$(1)_$(2)_$(3).rpt: $(CLOSED_ODB) $(CLOSED_SPEF) $(SDC_$(3)) eco/vt_timing.tcl $(if $(filter after,$(1)),$(ECO_DIR)/swaps.txt)
	@mkdir -p $$(@D)
	LIBS="$$(ECO_LIBS_$(2))" ODB=$(CLOSED_ODB) SPEF=$(CLOSED_SPEF) SDC=$(SDC_$(3)) CORNER=$(2) MODE=$(3) \
	  SWAPS=$(if $(filter after,$(1)),$(ECO_DIR)/swaps.txt) REPORT=$$@ \
	  $$(ECO_SESSION) eco/vt_timing.tcl > $$@.log 2>&1 || (tail -30 $$@.log; exit 1)
endef
$(foreach state,before after,$(foreach corner,$(ECO_CORNERS),$(foreach mode,func shift,\
	$(eval $(call eco_timing_rule,$(state),$(corner),$(mode))))))

# Setup and hold must stay met in every mode at every corner, and hold at FF may not fall below its value before
$(ECO_DIR)/timing.txt: $(ECO_TIMING) eco/timing_table.py
	$(PYTHON) eco/timing_table.py $(ECO_DIR)/timing > $@.part || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

eco-timing: $(ECO_DIR)/timing.txt

# The ECO database, then the flow's own final report and GDS on it
$(ECO_RESULTS)/6_1_fill.odb: $(CLOSED_ODB) $(ECO_DIR)/swaps.txt eco/vt_apply.tcl
	@mkdir -p $(@D)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(@D)/
	ODB=$(CLOSED_ODB) SWAPS=$(ECO_DIR)/swaps.txt OUT=$@ $(ECO_SESSION) eco/vt_apply.tcl > $(ECO_DIR)/apply.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/apply.log; exit 1)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(STAMPS)/finish.sha256
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.%: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.$* $@

$(ECO_DIR)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

$(ECO_DIR)/routed.png: $(ECO_DIR)/final.def flow/picture.tcl
	DEF=$< LEFS="$(LEFS)" IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(ECO_DIR)/picture.log 2>&1 || (tail $(ECO_DIR)/picture.log; exit 1)

# Timing and clock reports of the ECO database, as for the closed design
$(eval $(call routed_reports,$(ECO_DIR),$(ECO_RESULTS)/6_final.odb,$(ECO_DIR)/final.def,$(ECO_DIR)/final.spef))

# Hand-off views from the ECO database, and the own checks on it with the RVT floor of 35%
ECO_VIEWS = VIEWS_DIR=$(ECO_DIR)/views VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_DEF=$(ECO_DIR)/final.def \
	VIEW_NETLIST=$(ECO_DIR)/final.v VIEW_SPEF=$(ECO_DIR)/final.spef VIEW_GDS=$(ECO_DIR)/final.gds \
	VIEW_ROUTE_TIMING=$(ECO_DIR)/route_timing.rpt VIEW_CLOCK_REPORT=$(ECO_DIR)/clock.rpt

.PHONY: eco-views eco-checks

eco-views: eco $(ECO_DIR)/route_timing.rpt $(ECO_DIR)/clock.rpt
	$(MAKE) --no-print-directory $(VIEW_JOBS) views test-views-check $(ECO_VIEWS)

eco-checks: eco
	$(MAKE) --no-print-directory side-checks CHECK_DEF=$(ECO_DIR)/final.def CHECK_NETLIST=$(ECO_DIR)/final.v \
	  CHECKS_DIR=$(ECO_DIR)/checks VT_RVT_FLOOR=35
	$(CHECK_FLOORPLAN) --def $(ECO_DIR)/final.def --settings $(FLOORPLAN_SETTINGS) --netlist $(SYNTH_DIR)/acc_slice.v
	$(MAKE) --no-print-directory eco-views

# Vt maps of the closed design and the ECO, for the run records
.PHONY: vt-maps
vt-maps: $(FLOW_OUT)/vt_map.png $(ECO_DIR)/vt_map.png

$(FLOW_OUT)/vt_map.png $(ECO_DIR)/vt_map.png: %/vt_map.png: %/final.def scripts/vt_map.py
	$(PYTHON) scripts/vt_map.py $< $*/vt_map.svg
	convert $*/vt_map.svg -resize 960x -colors 8 $@
