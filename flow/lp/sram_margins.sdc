# Guard bands at the SRAM pins, for the layout steps from the clock tree on and for the Vt recovery. Sign-off, the
# views and the reports time the functional constraints alone. The guards hold release 1.4's worst SRAM path
# margins (read address and enable 145.5 ps of setup at SS and 57.4 ps of hold at FF, write 566.6 and 19.2 ps, read
# data 788.7 and 159.0 ps) with a few ps to spare, since nothing else makes the repairs and swaps keep them.

set read_clocks [get_pins {u_sram_*.u_macro/rclk}]
set write_clocks [get_pins {u_sram_*.u_macro/wclk}]

# Inputs: the clock's own uncertainty is 35 ps for setup and 8 ps for hold, and each figure includes it
set_clock_uncertainty -setup 185 $read_clocks
set_clock_uncertainty -hold 66 $read_clocks
set_clock_uncertainty -setup 605 $write_clocks
set_clock_uncertainty -hold 28 $write_clocks

# Read data. These exceptions replace the period's setup and hold checks on the paths from the read clock pins (the
# macro's only launch) by tighter ones. Both still count clock latency, uncertainty and the library's checks, so
# the maximum is the period less the 790 ps setup guard and the minimum is the 160 ps hold guard.
set_max_delay 386 -from $read_clocks
set_min_delay 160 -from $read_clocks
