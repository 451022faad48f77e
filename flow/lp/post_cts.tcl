# After the clock tree: port registers one level earlier, the SRAM clock gates onto the tree, the 850 MHz hook,
# then shift-mode hold repair

source $::env(PORT_CLOCK_TCL)

source $::env(MACRO_CLOCK_TCL)

# No macro pin sits on clk here, so the released hook has no SRAM buffer to place
set sram_buffers {}
source $::env(LP_BASE_POST_CTS_TCL)

source $::env(SHIFT_HOLD_TCL)
shift_hold_repair placement
