# Clock and port constraints

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.33 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# drivers and loads
set data_inputs [get_ports {rst_n test_mode scan_en scan_in[*] in_valid in_data[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is characterized at the typical corner only, so its delays take a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The SRAM view limits its address and mask inputs to 0.04 ns, which no kit cell meets, so sign-off holds them to
# this design limit instead (0.75 ns, the sky130A PDK's setting for this library). The buf_8 placed beside each of
# those pins gives under 0.1 ns, and the view's setup time does not change with slew.
set_max_transition 0.75 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# frame-store readout, west edge
set_input_delay {*}$outside -max 4.4 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]

# output formatter, east edge
set_output_delay {*}$outside -max 5.0 [get_ports {out_valid out_data[*] out_status_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*] out_status_*}]

# scan ports
set_input_delay {*}$outside -max $scan_input_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# rst_n is asynchronous and reaches the reset synchronizer, and in test_mode the synchronous reset too. Bound it to
# one period without a hold check, because the synchronizer retimes its release.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
