# Functional mode at 850 MHz (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1176 [get_ports clk]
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

# Scan enable is held low in functional mode. The layout flow sets FLOW_SCAN_EN_FREE to leave it free,
# so that the shift paths get hold repair as well.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} { set_case_analysis 0 [get_ports scan_en] }

# Drivers and loads
set data_inputs [get_ports {rst_n scan_en scan_in[*] arr_valid arr_row[*] arr_overwrite arr_data[*] cmd_valid cmd_data[*] drain_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Array interface: budgets count from the clock pin, so they stay on the plain clock.
set array_inputs [get_ports {arr_valid arr_row[*] arr_overwrite arr_data[*]}]
set array_outputs [get_ports arr_stall]
set_input_delay -clock clk -max 765 $array_inputs
set_input_delay -clock clk -min 0 $array_inputs
set_output_delay -clock clk -max 765 $array_outputs
set_output_delay -clock clk -min 0 $array_outputs

# Other budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Command stream
set_input_delay {*}$outside -max 530 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 530 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Drain port
set_input_delay {*}$outside -max 470 [get_ports drain_ready]
set_input_delay {*}$outside -min 0 [get_ports drain_ready]
set_output_delay {*}$outside -max 470 [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drain_valid drain_data[*]}]

# Reset and scan
set_input_delay {*}$outside -max 530 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 530 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
