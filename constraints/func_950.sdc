# Functional mode of the 950 MHz grade (ps, fF): the release 1.1 constraints at 1.052 ns, with each port budget
# at its share of the period, rounded up to the next picosecond

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1052 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the derate of the cells and its setup checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Scan enable is held low in functional mode, and in this grade's layout flow too: left free, the flow's repair
# chases a scan_en to scan_out path at the functional period that no mode has. Shift-mode hold is repaired in a
# pass of its own with the shift constraints. Only the timing-model session sets FLOW_SCAN_EN_FREE, so that the
# scan ports get arcs in the hand-off models.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} { set_case_analysis 0 [get_ports scan_en] }

# Drivers and loads
set data_inputs [get_ports {rst_n scan_en scan_in[*] arr_valid arr_row[*] arr_overwrite arr_data[*] cmd_valid cmd_data[*] drain_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Array interface: 65% of the period (684 ps). The budgets count from the clock pin, so they stay on the plain clock.
set array_inputs [get_ports {arr_valid arr_row[*] arr_overwrite arr_data[*]}]
set array_outputs [get_ports arr_stall]
set_input_delay -clock clk -max 684 $array_inputs
set_input_delay -clock clk -min 0 $array_inputs
set_output_delay -clock clk -max 684 $array_outputs
set_output_delay -clock clk -min 0 $array_outputs

# Other budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Command stream: 530/1176 of the period (475 ps)
set_input_delay {*}$outside -max 475 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 475 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Drain port: 470/1176 of the period (421 ps)
set_input_delay {*}$outside -max 421 [get_ports drain_ready]
set_input_delay {*}$outside -min 0 [get_ports drain_ready]
set_output_delay {*}$outside -max 421 [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drain_valid drain_data[*]}]

# Reset and scan: as the command stream (475 ps)
set_input_delay {*}$outside -max 475 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 475 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
