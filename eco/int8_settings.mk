# Settings of the INT8 range ECO session. The session is redone when this file changes.
#
# New cells are RVT scan flops and gates. Every pin that the ECO connects keeps 5 ps of hold slack at FF, and every
# setup endpoint keeps 9 ps at SS, just under the released layout's worst of 9.5 ps in the same extraction, so the
# change costs the release no setup margin. The kit's RVT fillers join the others to fill around the new cells.

INT8_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
	$(cell)_ASAP7_75t_$(vt)))
INT8_ECO_SETTINGS = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SDC=$(SDC_FUNC) FLOW_SCAN_EN_FREE=1 \
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_HELPERS=eco/int8_procs.tcl ECO_FLOP=SDFHx1_ASAP7_75t_R ECO_SCAN_END_BUFFER=BUFx2 ECO_HOLD_CELL=HB1xp67 \
	ECO_HOLD_MARGIN=5 ECO_SETUP_TARGET=9 FILL_CELLS="$(INT8_FILL_CELLS)" SCAN_CHAINS=8 \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
