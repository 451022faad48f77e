# After the clock tree, compact outline: the 850 MHz hook, then shift-mode hold repair

source $::env(BASE_POST_CTS_TCL)

source $::env(SHIFT_HOLD_TCL)
shift_hold_repair placement
