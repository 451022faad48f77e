# 950 MHz speed grade (release 1.2): the release 1.1 function closed at 1.052 ns in the release 1.1 footprint.
# Every stage runs in a make of its own with the grade's build folder, sources, constraints and layout settings,
# so the 850 MHz build is never touched.

G950_DIR := $(BUILD)/g950
G950_SRC := $(G950_DIR)/src
G950_RTL := $(addprefix $(G950_SRC)/,$(RTL_FILES))
G950_SDC_FUNC := constraints/func_950.sdc
# RTL changes that the grade's timing needs go in this patch, applied after the INT8 patch. None was needed (run
# r17), so the file does not exist and the grade's RTL is release 1.1's.
G950_PATCH := g950/timing.patch

G950_MAKE = $(MAKE) --no-print-directory BUILD=$(G950_DIR) RTL_FILES="$(G950_RTL)" XCHECK_RTL="$(G950_RTL)" \
	SDC_FUNC=$(G950_SDC_FUNC) FLOW_CONFIG=flow/g950/config.mk FLOW_CONFIG_FILES="flow/config.mk flow/g950/config.mk" \
	CTS_SCRIPTS="$(CTS_SCRIPTS) flow/g950/post_cts.tcl flow/g950/shift_hold.tcl" \
	ROUTE_SCRIPTS="$(ROUTE_SCRIPTS) flow/g950/pre_global_route.tcl flow/g950/post_global_route.tcl \
	  flow/g950/shift_hold.tcl flow/g950/post_detail_route.tcl $(G950_KEEPOUT)" EDGE_KEEPOUT=$(CURDIR)/$(G950_KEEPOUT) \
	FLOW_CHECK_MODES="func shift" SIGNOFF_CONFIG=signoff/acc_slice_950.toml FLOORPLAN_UTILIZATION=report \
	ECO_WNS_LOSS=$(G950_ECO_WNS_LOSS) ECO_SETTINGS_FILE=$(G950_DIR)/eco_settings.txt \
	FOOTPRINT_LEF=$(RELEASE_1_1_LEF)

# The grade's Vt recovery may cost the closed grade's worst path (lane 3's sum stage, +10.4 ps) 3.5 ps, where the
# 850 MHz grade allows 1 ps. No cell on that path or beside it is swapped, yet it loses 3.3 ps through slews that grow
# along its carry chain from side inputs two cells away, and the take-back rule does not reach them. Leaving every
# register at its Vt limits the loss to 0.4 ps but halves the leakage saved (31% against 64% at TT, run r19).
G950_ECO_WNS_LOSS := 3.5

.PHONY: g950-source g950-synth g950-place g950-route g950-ci-flow

# The grade's swap rules, rewritten only when they change
G950_ECO_SETTINGS := ECO_WNS_LOSS=$(G950_ECO_WNS_LOSS)
$(G950_DIR)/eco_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(G950_ECO_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Release 1.1's abstract is the grade's footprint. Its obstructions block the core on every routing layer and, in
# the band along the die edge, only where release 1.1 has metal, so the grade's router keeps out of the rest of that
# band (flow/g950/pre_global_route.tcl). The keep-outs are rewritten only when they change.
RELEASE_1_1_LEF := $(INT8_DIR)/views/acc_slice.lef
INT8_VIEW_LEF_MAKE = $(MAKE) --no-print-directory $(INT8_VIEWS) $(RELEASE_1_1_LEF)
G950_KEEPOUT := $(G950_DIR)/edge_keepout.txt
G950_KEEPOUT_LAYERS := M2 M3 M4 M5 M6 M7
# A pin's end-of-line keep-out on M5 and M6 reaches 48 nm past its end, and M4 and M5 want 40 nm at convex
# corners, so the keep-outs stay 50 nm clear of each pin (without that margin the router reported 5 pins against
# keep-outs, which it cannot mend)
G950_KEEPOUT_PIN_MARGIN := 0.05

$(G950_KEEPOUT): FORCE scripts/edge_keepout.py
	+$(INT8_VIEW_LEF_MAKE)
	@mkdir -p $(@D)
	$(PYTHON) scripts/edge_keepout.py --lef $(RELEASE_1_1_LEF) --tech-lef $(firstword $(LEFS)) \
	  --band $(ABSTRACT_EDGE_BAND) --layers $(G950_KEEPOUT_LAYERS) --pin-margin $(G950_KEEPOUT_PIN_MARGIN) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The grade's sources: the INT8 copy of the RTL, testbench and tests, with the timing patch on top
STAMP_SOURCES_g950_source = $(INT8_PATCH) $(wildcard $(G950_PATCH)) $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst) \
	$(wildcard tests/*.py tests/*.sv tests/*.rst tests/*/*.sv)

$(G950_SRC)/applied: $(STAMPS)/g950_source.sha256 $(INT8_SRC)/applied
	rm -rf $(G950_SRC)
	mkdir -p $(G950_SRC)
	cp -r $(INT8_SRC)/rtl $(INT8_SRC)/tb $(INT8_SRC)/tests $(G950_SRC)/
	$(if $(wildcard $(G950_PATCH)),patch -d $(G950_SRC) -p1 --quiet --no-backup-if-mismatch < $(G950_PATCH))
	touch $@

g950-source: $(G950_SRC)/applied

g950-synth: $(G950_SRC)/applied
	+$(G950_MAKE) synth

g950-place: $(G950_SRC)/applied
	+$(G950_MAKE) place-views

g950-route: $(G950_SRC)/applied $(G950_KEEPOUT)
	+$(G950_MAKE) route-views

g950-ci-flow: $(G950_SRC)/applied
	+$(G950_MAKE) ci-flow

# Vt recovery ECO on the grade's routed database, by the 850 MHz method, into build/g950/eco
.PHONY: g950-eco
g950-eco: $(G950_SRC)/applied $(G950_DIR)/eco_settings.txt $(G950_KEEPOUT)
	+$(G950_MAKE) route-views eco

# Own checks on the closed grade: scan shift, four-state reset and Vt mix on the routed netlist (SLVT at most 28%),
# the floorplan with its utilization reported, and the clock slew check with its bad case
G950_CLOSED_DEF := $(G950_DIR)/flow/final.def
G950_CLOSED_NETLIST := $(G950_DIR)/flow/final.v

.PHONY: g950-closed-checks g950-eco-checks g950-lef-compare g950-checks
g950-closed-checks: $(G950_SRC)/applied $(G950_KEEPOUT)
	+$(G950_MAKE) route-views
	+$(G950_MAKE) side-checks CHECK_DEF=$(G950_CLOSED_DEF) CHECK_NETLIST=$(G950_CLOSED_NETLIST)
	$(subst --utilization hold,--utilization report,$(CHECK_FLOORPLAN)) --def $(G950_CLOSED_DEF) --settings flow/config.mk \
	  --netlist $(G950_DIR)/flow/synth/acc_slice.v
	+$(G950_MAKE) test-floorplan-check test-clock-check
	$(G950_CHECK_FOOTPRINT) --gds $(G950_DIR)/flow/final.gds

# Own checks on the Vt recovery (RVT at least 35%), and its hand-off views with their checks
g950-eco-checks: $(G950_SRC)/applied $(G950_KEEPOUT)
	+$(G950_MAKE) route-views
	+$(G950_MAKE) eco-checks

# The grade's abstract against release 1.1's: size, pins and their shapes, supply pins, layers and obstructions
# must all be equal. The same check must fail on release 1.1's abstract with drain_data[0] moved one track.
# The hand-off abstract carries release 1.1's obstructions (FOOTPRINT_LEF in the Makefile), so the footprint check
# behind it must also be seen to fail: on the grade's GDS with one M3 wire planted where release 1.1 leaves M3 free.
G950_LEF := $(G950_DIR)/eco/views/acc_slice.lef
G950_GDS := $(G950_DIR)/eco/views/acc_slice.gds
LEF_CHECK_DIR := $(G950_DIR)/checks/lef
G950_CHECK_FOOTPRINT = $(PYTHON) scripts/check_footprint.py --top acc_slice --lef $(RELEASE_1_1_LEF) \
	--layers $(FOOTPRINT_LAYERS)

g950-lef-compare: scripts/compare_lef.py tests/cases/lef/moved_pin.sed scripts/check_footprint.py \
		tests/cases/footprint/outside_wire.txt
	@test -f $(RELEASE_1_1_LEF) || { echo "LEF compare: $(RELEASE_1_1_LEF) is missing (make eco-int8-views)"; exit 1; }
	@test -f $(G950_LEF) || { echo "LEF compare: $(G950_LEF) is missing (make g950-eco-checks)"; exit 1; }
	@test -f $(G950_GDS) || { echo "LEF compare: $(G950_GDS) is missing (make g950-eco-checks)"; exit 1; }
	@mkdir -p $(LEF_CHECK_DIR)
	@status=0; $(G950_CHECK_FOOTPRINT) --gds $(G950_GDS) --plant tests/cases/footprint/outside_wire.txt \
	  > $(LEF_CHECK_DIR)/outside_wire.log 2>&1 || status=$$?; \
	if [ $$status = 1 ] && grep -F "FAIL M3: 0.0180 um2 in 1 pieces outside: (159.3,40;159.318,41)" \
	    $(LEF_CHECK_DIR)/outside_wire.log && [ "$$(grep -c '^FAIL' $(LEF_CHECK_DIR)/outside_wire.log)" = 1 ]; then \
	  echo "Footprint check: planted wire caught"; \
	else \
	  cat $(LEF_CHECK_DIR)/outside_wire.log; echo "Footprint check: planted wire missed (exit $$status)"; exit 1; \
	fi
	sed -f tests/cases/lef/moved_pin.sed $(RELEASE_1_1_LEF) > $(LEF_CHECK_DIR)/moved_pin.lef
	@status=0; $(PYTHON) scripts/compare_lef.py --reference $(RELEASE_1_1_LEF) \
	  --candidate $(LEF_CHECK_DIR)/moved_pin.lef > $(LEF_CHECK_DIR)/moved_pin.log 2>&1 || status=$$?; \
	if [ $$status = 1 ] && grep -F "FAIL pin shapes: drain_data[0] M5:" $(LEF_CHECK_DIR)/moved_pin.log \
	  && [ "$$(grep -c '^FAIL' $(LEF_CHECK_DIR)/moved_pin.log)" = 1 ]; then \
	  echo "LEF compare: moved pin caught"; \
	else \
	  cat $(LEF_CHECK_DIR)/moved_pin.log; echo "LEF compare: moved pin missed (exit $$status)"; exit 1; \
	fi
	@status=0; $(PYTHON) scripts/compare_lef.py --reference $(RELEASE_1_1_LEF) --candidate $(G950_LEF) \
	  > $(LEF_CHECK_DIR)/compare.log 2>&1 || status=$$?; cat $(LEF_CHECK_DIR)/compare.log; exit $$status

# Setup slack by path group at placement (ideal clock) and on the routed extraction (built tree)
G950_RESULTS := $(G950_DIR)/flow/orfs/results/asap7/acc_slice/base
.PHONY: g950-groups
g950-groups: $(G950_DIR)/flow/place_groups.rpt $(G950_DIR)/flow/route_groups.rpt

$(G950_DIR)/flow/place_groups.rpt: $(G950_RESULTS)/3_place.odb flow/g950/report_groups.tcl $(G950_SDC_FUNC)
	ODB=$< SDC=$(G950_SDC_FUNC) LIBS="$(SLOW_LIBS)" REPORT=$@ \
	  $(LAYOUT) -threads $(THREADS) -exit -no_init flow/g950/report_groups.tcl > $@.log 2>&1 || (tail $@.log; exit 1)
	cat $@

$(G950_DIR)/flow/route_groups.rpt: $(G950_DIR)/flow/final.def $(G950_DIR)/flow/final.spef flow/g950/report_groups.tcl \
		$(G950_SDC_FUNC)
	DEF=$(G950_DIR)/flow/final.def SPEF=$(G950_DIR)/flow/final.spef LEFS="$(LEFS)" PROPAGATED=1 SDC=$(G950_SDC_FUNC) \
	  LIBS="$(SLOW_LIBS)" REPORT=$@ \
	  $(LAYOUT) -threads $(THREADS) -exit -no_init flow/g950/report_groups.tcl > $@.log 2>&1 || (tail $@.log; exit 1)
	cat $@

# Before routing, the grade's placed abstract is held to release 1.1's in size, pins and supply pins
G950_PLACED_LEF := $(G950_DIR)/flow/placed.lef
.PHONY: g950-placed-lef-compare
$(G950_PLACED_LEF): $(G950_RESULTS)/3_place.odb flow/write_abstract.tcl
	ODB=$< LEF=$@ $(VIEW_ABSTRACT) > $@.log 2>&1 || (tail $@.log; exit 1)

g950-placed-lef-compare: $(G950_PLACED_LEF) scripts/compare_lef.py
	+$(INT8_VIEW_LEF_MAKE)
	$(PYTHON) scripts/compare_lef.py --pins-only --reference $(RELEASE_1_1_LEF) --candidate $(G950_PLACED_LEF)

# Scan links of the released layouts and of the grade: loads, routed wire, and shift-mode slew and hold at SS and FF
SCAN_LINK_DIR := $(BUILD)/scan_links
SCAN_LINK_LAYOUTS := 1_0:$(ECO_DIR) 1_1:$(INT8_DIR) g950:$(G950_DIR)/flow g950_eco:$(G950_DIR)/eco

.PHONY: scan-link-trace
scan-link-trace: scripts/scan_links.tcl scripts/scan_link_timing.tcl scripts/compare_scan_links.py
	@mkdir -p $(SCAN_LINK_DIR)
	@for entry in $(SCAN_LINK_LAYOUTS); do \
	  tag=$${entry%%:*}; dir=$${entry#*:}; \
	  DEF=$$dir/final.def LEFS="$(LEFS)" OUT=$(SCAN_LINK_DIR)/links_$$tag.tsv \
	    $(LAYOUT) -threads $(THREADS) -exit -no_init scripts/scan_links.tcl > $(SCAN_LINK_DIR)/links_$$tag.log 2>&1 \
	    || { tail $(SCAN_LINK_DIR)/links_$$tag.log; exit 1; }; \
	  for corner in ss ff; do \
	    case $$corner in ss) libs="$(SLOW_LIBS)";; ff) libs="$(FAST_LIBS)";; esac; \
	    DEF=$$dir/final.def SPEF=$$dir/final.spef LEFS="$(LEFS)" LIBS="$$libs" SDC=$(SDC_SHIFT) \
	      OUT=$(SCAN_LINK_DIR)/si_$${tag}_$$corner.tsv $(LAYOUT) -threads $(THREADS) -exit -no_init \
	      scripts/scan_link_timing.tcl > $(SCAN_LINK_DIR)/si_$${tag}_$$corner.log 2>&1 \
	      || { tail $(SCAN_LINK_DIR)/si_$${tag}_$$corner.log; exit 1; }; \
	    echo "$$tag $$corner: $$(tail -1 $(SCAN_LINK_DIR)/si_$${tag}_$$corner.log)"; \
	  done; \
	done
	$(PYTHON) scripts/compare_scan_links.py $(SCAN_LINK_DIR)/links_1_0.tsv $(SCAN_LINK_DIR)/links_1_1.tsv \
	  > $(SCAN_LINK_DIR)/changed_1_1.txt
	tail -8 $(SCAN_LINK_DIR)/changed_1_1.txt

# Pictures for the run records: placed and routed layouts, Vt maps of the closed grade and its Vt recovery
.PHONY: g950-pictures
g950-pictures: $(G950_SRC)/applied $(G950_KEEPOUT)
	+$(G950_MAKE) route-views vt-maps

# Timing profile (hold cells by cause, slack histograms) of the closed grade and of its Vt recovery
.PHONY: g950-profile
g950-profile: $(G950_SRC)/applied $(G950_KEEPOUT)
	+$(G950_MAKE) profile
	+$(G950_MAKE) profile PROFILE_DEF=$(G950_DIR)/eco/final.def PROFILE_SPEF=$(G950_DIR)/eco/final.spef \
	  PROFILE_DIR=$(G950_DIR)/profile/eco
