# Timing profile and Vt swap cost of a routed design, run from the repository root

# Keep the including makefile's default goal
profile_default_goal := $(.DEFAULT_GOAL)

PROFILE_DEF ?= $(FLOW_OUT)/final.def
PROFILE_SPEF ?= $(FLOW_OUT)/final.spef
PROFILE_DIR ?= $(BUILD)/profile/closed
PROFILE_BAD_DIR := $(BUILD)/profile/bad

# The design is never made from here, because its own rules would start synthesis and layout. Every report is
# written anew on each call (a few seconds a session), and the inputs only have to be readable.
PROFILE_ENV = DEF=$(PROFILE_DEF) SPEF=$(PROFILE_SPEF) LEFS="$(LEFS)"
PROFILE_REPORTS := $(addprefix $(PROFILE_DIR)/,ss_func.rpt ff_func.rpt ff_shift.rpt ss_shift.rpt)

.PHONY: profile vt-cost profile-bad profile-inputs

profile-inputs:
	@for file in $(PROFILE_DEF) $(PROFILE_SPEF); do \
	  test -r $$file || { echo "profile: cannot read $$file"; exit 1; }; done

profile: $(PROFILE_REPORTS)
	@for report in $^; do \
	  grep -E "^(corner|mode|setup_wns_ps|setup_violating_endpoints|hold_wns_ps|hold_violating_endpoints|hold_cells|runtime_s) " \
	    $$report | paste -sd' '; \
	done

vt-cost: $(PROFILE_DIR)/vt_cost.rpt
	@sed -n '/^table vt_cost/,/^end/p;/^table vt_leakage/,/^end/p' $<

# $(1) corner, $(2) mode, $(3) libraries
define profile_rule
$(PROFILE_DIR)/$(1)_$(2).rpt: profile-inputs $(SDC_$(2)) scripts/timing_profile.tcl
	@mkdir -p $$(@D)
	$$(PROFILE_ENV) LIBS="$(3)" SDC=$(SDC_$(2)) MODE=$(2) CORNER=$(1) OUT=$$@ HOLD_LIST=$$(@:.rpt=.hold) \
	  $$(WRITE_NETLIST) scripts/timing_profile.tcl > $$(@:.rpt=.log) 2>&1 || (tail -20 $$(@:.rpt=.log); exit 1)
endef

$(eval $(call profile_rule,ss,func,$(SLOW_LIBS)))
$(eval $(call profile_rule,ff,func,$(FAST_LIBS)))
$(eval $(call profile_rule,ff,shift,$(FAST_LIBS)))
$(eval $(call profile_rule,ss,shift,$(SLOW_LIBS)))

$(PROFILE_DIR)/vt_cost.rpt: profile-inputs $(SDC_FUNC) scripts/vt_cost.tcl
	@mkdir -p $(@D)
	$(PROFILE_ENV) LIBS="$(SLOW_LIBS)" TT_LIBS="$(TYPICAL_LIBS)" SDC=$(SDC_FUNC) CORNER=ss OUT=$@ \
	  $(WRITE_NETLIST) scripts/vt_cost.tcl > $(@:.rpt=.log) 2>&1 || (tail -20 $(@:.rpt=.log); exit 1)

# Every case must stop the profile with its own message and leave no report.
# hold_renamed: the hold cells of the design under other names. no_clock: constraints without a clock.
# no_inverters: the LVT inverter and buffer Liberty left out, so placed masters have no timing view.
define profile_bad_case
	rm -f $(PROFILE_BAD_DIR)/$(1).rpt; \
	if $(2) OUT=$(PROFILE_BAD_DIR)/$(1).rpt $(WRITE_NETLIST) scripts/timing_profile.tcl \
	    > $(PROFILE_BAD_DIR)/$(1).log 2>&1; then \
	  echo "profile: $(1) case passed"; exit 1; fi; \
	if test -e $(PROFILE_BAD_DIR)/$(1).rpt || ! grep -q "timing_profile: FAIL .*$(3)" $(PROFILE_BAD_DIR)/$(1).log; then \
	  tail -20 $(PROFILE_BAD_DIR)/$(1).log; echo "profile: $(1) case failed for another reason"; exit 1; fi; \
	grep "timing_profile: FAIL" $(PROFILE_BAD_DIR)/$(1).log; echo "profile: $(1) case caught"
endef

profile-bad: profile-inputs scripts/timing_profile.tcl
	rm -rf $(PROFILE_BAD_DIR)
	mkdir -p $(PROFILE_BAD_DIR)
	sed -E 's/\bhold([0-9]+)\b/delay\1/g' $(PROFILE_DEF) > $(PROFILE_BAD_DIR)/hold_renamed.def
	! grep -q -E '^ *- hold[0-9]' $(PROFILE_BAD_DIR)/hold_renamed.def
	echo 'set_load 5 [all_outputs]' > $(PROFILE_BAD_DIR)/no_clock.sdc
	@$(call profile_bad_case,hold_renamed,DEF=$(PROFILE_BAD_DIR)/hold_renamed.def SPEF=$(PROFILE_SPEF) LEFS="$(LEFS)" \
	  LIBS="$(SLOW_LIBS)" SDC=$(SDC_FUNC) MODE=func CORNER=ss,no instance matches hold)
	@$(call profile_bad_case,no_clock,$(PROFILE_ENV) LIBS="$(SLOW_LIBS)" SDC=$(PROFILE_BAD_DIR)/no_clock.sdc \
	  MODE=func CORNER=ss,no checked endpoint has a setup slack)
	@$(call profile_bad_case,no_inverters,$(PROFILE_ENV) LIBS="$(filter-out %INVBUF_LVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS))" \
	  SDC=$(SDC_FUNC) MODE=func CORNER=ss,has no Liberty view)

.DEFAULT_GOAL := $(profile_default_goal)
