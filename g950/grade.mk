# 950 MHz speed grade (release 1.2): the release 1.1 function closed at 1.052 ns in the release 1.1 footprint.
# Every stage runs in a make of its own with the grade's build folder, sources, constraints and layout settings,
# so the 850 MHz build is never touched.

G950_DIR := $(BUILD)/g950
G950_SRC := $(G950_DIR)/src
G950_RTL := $(addprefix $(G950_SRC)/,$(RTL_FILES))
G950_SDC_FUNC := constraints/func_950.sdc
# RTL changes that the grade's timing needs, applied after the INT8 patch, each with the report lines that call
# for it in its own comment block
G950_PATCH := g950/timing.patch

G950_MAKE = $(MAKE) --no-print-directory BUILD=$(G950_DIR) RTL_FILES="$(G950_RTL)" XCHECK_RTL="$(G950_RTL)" \
	SDC_FUNC=$(G950_SDC_FUNC) FLOW_CONFIG=flow/g950/config.mk FLOW_CONFIG_FILES="flow/config.mk flow/g950/config.mk" \
	CTS_SCRIPTS="$(CTS_SCRIPTS) flow/g950/post_cts.tcl flow/g950/shift_hold.tcl" \
	ROUTE_SCRIPTS="$(ROUTE_SCRIPTS) flow/g950/post_global_route.tcl flow/g950/shift_hold.tcl" \
	FLOW_CHECK_MODES="func shift" SIGNOFF_CONFIG=signoff/acc_slice_950.toml FLOORPLAN_UTILIZATION=report

.PHONY: g950-source g950-synth g950-place g950-route g950-ci-flow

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

g950-route: $(G950_SRC)/applied
	+$(G950_MAKE) route-views

g950-ci-flow: $(G950_SRC)/applied
	+$(G950_MAKE) ci-flow
