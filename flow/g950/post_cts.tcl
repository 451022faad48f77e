# After the clock tree, 950 MHz grade: the 850 MHz hook (SRAM clocks, constraints with the built tree, scan
# order, functional repair), then shift-mode hold repair with the shift constraints

source $::env(BASE_POST_CTS_TCL)
source $::env(SHIFT_HOLD_TCL)
shift_hold_repair placement
