# Accumulator memory slice, 950 MHz grade: limits from the specification at the grade's period
kind = "block"
kit = "asap7"
# ceiling: twice the first estimate of 50,000 placed instances
cells = 100000

# Clock: 950 MHz in functional mode (1.052 ns, rounded down), 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Array interface, north edge: 65% of the period, from the block's clock pin
[[timing.port]]
name = "arr_*"
modes = ["func"]
input_ns = [0.0, 0.684]
output_ns = [0.0, 0.684]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Command stream, south edge: 45% of the period
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Drain port, south edge: 40% of the period
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock pin, west edge
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

# Reset and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every pin in scan shift: 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput of the sustained workload
[[goal]]
figure = "bench_stall_cycles"
max = 0

[[goal]]
figure = "bench_drain_cycles"
max = 256

# Back-to-back two-pass tiles of 3, 4 and 5 rows: the array runs unstalled at two or more passes per tile
[[goal]]
figure = "bench_small_tile_stall_cycles"
max = 0

# Same footprint as the 850 MHz grade: 159.84 x 79.92 um die
[[goal]]
figure = "die_area_um2"
max = 12774.5
