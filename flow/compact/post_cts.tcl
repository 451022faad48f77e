# After the clock tree, compact outline: port registers one level earlier, the 850 MHz hook, then shift-mode hold
# repair

source $::env(PORT_CLOCK_TCL)

source $::env(BASE_POST_CTS_TCL)

source $::env(SHIFT_HOLD_TCL)
shift_hold_repair placement
