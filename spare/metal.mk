# Metal-only ECO on the base (the Vt recovery in $(BUILD)/eco), into $(BUILD)/metal. It runs in the spare build's
# own make (BUILD=build/spare), which names the twice-patched RTL as METAL_RTL.

METAL_DIR := $(BUILD)/metal
METAL_WORK := $(METAL_DIR)/work
METAL_RESULTS := $(METAL_DIR)/orfs/results/asap7/acc_slice/base
BASE_ODB := $(ECO_RESULTS)/6_final.odb
BASE_SPEF := $(ECO_DIR)/final.spef
BASE_DEF := $(ECO_DIR)/final.def
METAL_RTL ?=
METAL_STAGES := $(METAL_DIR)/synth/stages

# The changed nets are routed on M2 to M4, below the clock trunks and the grid's straps
METAL_LAYERS := M2-M4
METAL_NEW_LAYERS := M2 M3 M4 VIA12 VIA23 VIA34
METAL_LANES := 0 1 2 3

.PHONY: metal metal-timing metal-equivalence

metal: $(METAL_DIR)/final.def $(METAL_DIR)/final.v $(METAL_DIR)/final.spef $(METAL_DIR)/final.gds \
	$(METAL_DIR)/routed.png $(METAL_DIR)/wires.txt $(METAL_DIR)/timing.txt

# Synthesis of the twice-patched RTL: sign-off's reference for equivalence, and the proof's hints. It follows the
# content of its sources, since the copy is remade whenever a test file changes.
STAMP_SOURCES_metal_reference = $(METAL_RTL) $(SDC_FUNC) tools/synth.tcl flow/cells.mk
$(METAL_DIR)/synth/acc_slice.v: $(STAMPS)/metal_reference.sha256
	@test -n "$(METAL_RTL)" || { echo "metal ECO: METAL_RTL is not set"; exit 1; }
	$(call synthesize,$(METAL_DIR)/synth,$(METAL_RTL))

# Edits, scratch routing and splice. Each writes its own file, so a change reruns only what follows it.
STAMP_SOURCES_metal_eco = eco/metal_edits.tcl eco/metal_eco.tcl
$(METAL_WORK)/patched.def: $(BASE_ODB) $(STAMPS)/metal_eco.sha256
	@mkdir -p $(@D)
	ODB=$(BASE_ODB) METAL_EDITS=eco/metal_edits.tcl METAL_LANES="$(METAL_LANES)" METAL_CHANGES=$(METAL_WORK)/changes.txt \
	  PATCHED_DEF=$@ $(ECO_SESSION) eco/metal_eco.tcl > $(METAL_WORK)/eco.log 2>&1 || (tail -30 $(METAL_WORK)/eco.log; exit 1)
	grep "^Metal ECO" $(METAL_WORK)/eco.log

STAMP_SOURCES_metal_route = eco/metal_route.tcl
$(METAL_WORK)/routed.def: $(METAL_WORK)/patched.def $(STAMPS)/metal_route.sha256
	LEFS="$(LEFS)" PATCHED_DEF=$< METAL_CHANGES=$(METAL_WORK)/changes.txt METAL_LAYERS=$(METAL_LAYERS) \
	  METAL_DRC=$(METAL_WORK)/route_drc.rpt ROUTED_DEF=$@ \
	  $(ECO_SESSION) eco/metal_route.tcl > $(METAL_WORK)/route.log 2>&1 || (tail -30 $(METAL_WORK)/route.log; exit 1)
	grep -E "^Metal route|Number of violations|Total wirelength" $(METAL_WORK)/route.log | tail -4

$(METAL_WORK)/spliced.def: $(METAL_WORK)/routed.def eco/def_splice.py
	$(PYTHON) eco/def_splice.py --patched $(METAL_WORK)/patched.def --routed $< --changes $(METAL_WORK)/changes.txt \
	  --layers $(METAL_NEW_LAYERS) --out $@.part > $(METAL_WORK)/splice.log || (cat $(METAL_WORK)/splice.log; exit 1)
	mv $@.part $@
	tail -1 $(METAL_WORK)/splice.log

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_WORK)/spliced.def eco/metal_final.tcl
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(@D)/
	LEFS="$(LEFS)" SPLICED_DEF=$< OUT=$@ $(ECO_SESSION) eco/metal_final.tcl > $(METAL_WORK)/final.log 2>&1 \
	  || (tail -30 $(METAL_WORK)/final.log; exit 1)

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb $(STAMPS)/finish.sha256
	$(METAL_ORFS) do-6_final.sdc do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	$(METAL_ORFS) do-gds

$(METAL_DIR)/final.def $(METAL_DIR)/final.v $(METAL_DIR)/final.spef: $(METAL_DIR)/final.%: $(METAL_RESULTS)/6_final.odb
	cp $(METAL_RESULTS)/6_final.$* $@

$(METAL_DIR)/final.gds: $(METAL_RESULTS)/6_final.gds
	cp $< $@

$(METAL_DIR)/routed.png: $(METAL_DIR)/final.def flow/picture.tcl
	DEF=$< LEFS="$(LEFS)" IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(METAL_DIR)/picture.log 2>&1 || (tail $(METAL_DIR)/picture.log; exit 1)

# Wires of every other net against the base, by layer
$(METAL_DIR)/wires.txt: $(METAL_DIR)/final.def $(BASE_DEF) eco/wire_diff.py
	awk '$$1 != "spare" { print "net", $$2 }' $(METAL_WORK)/changes.txt > $(METAL_WORK)/changed_nets.txt
	$(PYTHON) eco/wire_diff.py $(BASE_DEF) $(METAL_DIR)/final.def --changes $(METAL_WORK)/changed_nets.txt > $@.part
	mv $@.part $@
	cat $@

# Timing before and after, each corner and mode in a session of its own
METAL_TIMING := $(foreach state,before after,$(foreach corner,$(ECO_CORNERS),$(foreach mode,func shift,\
	$(METAL_DIR)/timing/$(state)_$(corner)_$(mode).rpt)))

define metal_timing_rule
$(METAL_DIR)/timing/$(1)_$(2)_$(3).rpt: $(4) $(5) $(SDC_$(3)) eco/vt_timing.tcl
	@mkdir -p $$(@D)
	LIBS="$$(ECO_LIBS_$(2))" ODB=$(4) SPEF=$(5) SDC=$(SDC_$(3)) CORNER=$(2) MODE=$(3) SWAPS= REPORT=$$@ \
	  $$(ECO_SESSION) eco/vt_timing.tcl > $$@.log 2>&1 || (tail -30 $$@.log; exit 1)
endef
$(foreach corner,$(ECO_CORNERS),$(foreach mode,func shift,\
	$(eval $(call metal_timing_rule,before,$(corner),$(mode),$(BASE_ODB),$(BASE_SPEF))) \
	$(eval $(call metal_timing_rule,after,$(corner),$(mode),$(METAL_RESULTS)/6_final.odb,$(METAL_DIR)/final.spef))))

$(METAL_DIR)/timing.txt: $(METAL_TIMING) eco/timing_table.py
	$(PYTHON) eco/timing_table.py $(METAL_DIR)/timing > $@.part || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

metal-timing: $(METAL_DIR)/timing.txt

$(eval $(call routed_reports,$(METAL_DIR),$(METAL_RESULTS)/6_final.odb,$(METAL_DIR)/final.def,$(METAL_DIR)/final.spef))

# The ECO netlist against the twice-patched RTL
$(METAL_DIR)/equivalence/passed: $(METAL_RESULTS)/6_final.odb $(METAL_DIR)/synth/acc_slice.v $(EQUIVALENCE_JOB_FILES)
	$(call prove_equivalence,$(METAL_DIR)/equivalence,$(METAL_RESULTS)/6_final.odb,$(METAL_RTL),$(METAL_STAGES))
	touch $@

metal-equivalence: $(METAL_DIR)/equivalence/passed

# Hand-off views from the metal revision, and its own checks
METAL_VIEWS = VIEWS_DIR=$(METAL_DIR)/views VIEW_ODB=$(METAL_RESULTS)/6_final.odb VIEW_DEF=$(METAL_DIR)/final.def \
	VIEW_NETLIST=$(METAL_DIR)/final.v VIEW_SPEF=$(METAL_DIR)/final.spef VIEW_GDS=$(METAL_DIR)/final.gds \
	VIEW_ROUTE_TIMING=$(METAL_DIR)/route_timing.rpt VIEW_CLOCK_REPORT=$(METAL_DIR)/clock.rpt

.PHONY: metal-views metal-side-checks
metal-views: metal $(METAL_DIR)/route_timing.rpt $(METAL_DIR)/clock.rpt
	$(MAKE) --no-print-directory $(VIEW_JOBS) views test-views-check $(METAL_VIEWS)

metal-side-checks: metal
	$(MAKE) --no-print-directory side-checks CHECK_DEF=$(METAL_DIR)/final.def CHECK_NETLIST=$(METAL_DIR)/final.v \
	  CHECKS_DIR=$(METAL_DIR)/checks VT_RVT_FLOOR=35 XCHECK_RTL="$(METAL_RTL)"
	$(CHECK_FLOORPLAN) --def $(METAL_DIR)/final.def --settings $(FLOORPLAN_SETTINGS) --netlist $(SYNTH_DIR)/acc_slice.v

# Netlist edits alone, for the planted faults: one lane left as it was, or the zero test without bits 14 to 7
METAL_FAULTS := one_lane magnitude
METAL_FAULT_one_lane := METAL_LANES="0 1 2"
METAL_FAULT_magnitude := METAL_ZERO_BITS="0 1 2 3 4 5 6"

define metal_fault_rule
$(METAL_DIR)/fault/$(1)/netlist.v: $(BASE_ODB) eco/metal_edits.tcl eco/metal_eco.tcl
	@mkdir -p $$(@D)
	$(METAL_FAULT_$(1)) ODB=$(BASE_ODB) METAL_EDITS=eco/metal_edits.tcl METAL_CHANGES=$$(@D)/changes.txt \
	  OUT=$$(@D)/netlist.odb NETLIST=$$@ $$(ECO_SESSION) eco/metal_eco.tcl > $$(@D)/eco.log 2>&1 \
	  || (tail -30 $$(@D)/eco.log; exit 1)
endef
$(foreach fault,$(METAL_FAULTS),$(eval $(call metal_fault_rule,$(fault))))

# Stage choice: slack at the candidate registers of the base, setup at SS and hold at FF
.PHONY: metal-stage-slack
metal-stage-slack: $(METAL_DIR)/stage_slack_ss.rpt $(METAL_DIR)/stage_slack_ff.rpt
	cat $^

$(METAL_DIR)/stage_slack_%.rpt: $(BASE_ODB) $(BASE_SPEF) eco/stage_slack.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	LIBS="$(ECO_LIBS_$*)" ODB=$(BASE_ODB) SPEF=$(BASE_SPEF) SDC=$(SDC_FUNC) CORNER=$* REPORT=$@ \
	  $(ECO_SESSION) eco/stage_slack.tcl > $@.log 2>&1 || (tail -30 $@.log; exit 1)

# The same report on the metal revision, for the changed stage after the ECO
.PHONY: metal-stage-slack-after
metal-stage-slack-after: $(METAL_DIR)/stage_slack_after_ss.rpt $(METAL_DIR)/stage_slack_after_ff.rpt
	cat $^

$(METAL_DIR)/stage_slack_after_%.rpt: $(METAL_RESULTS)/6_final.odb $(METAL_DIR)/final.spef eco/stage_slack.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	LIBS="$(ECO_LIBS_$*)" ODB=$< SPEF=$(METAL_DIR)/final.spef SDC=$(SDC_FUNC) CORNER=$* REPORT=$@ \
	  $(ECO_SESSION) eco/stage_slack.tcl > $@.log 2>&1 || (tail -30 $@.log; exit 1)
