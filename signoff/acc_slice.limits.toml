# Accumulator memory slice: limits from the specification
kind = "block"
kit = "asap7"
# ceiling: twice the first estimate of 50,000 placed instances
cells = 100000

# Clock: 850 MHz in functional mode, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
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
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Command stream, south edge
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Drain port, south edge
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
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
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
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

# Outline at RTL freeze: 159.84 x 79.92 um die for 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12774.5
