source /opt/signoff/sdc.tcl

# CLOCKS
# Scan shift runs every clock at 100 MHz from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10% instead of 5%. Their setup
# and hold checks grow by 10% as well, which makes the 50 ps of hold 55 ps.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
set_timing_derate -early 1.10 -cell_check $register_files
set_timing_derate -late 1.10 -cell_check $register_files

# TEST PINS
# Shift holds scan_en and test_mode high throughout, as the scan shift run drives them.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE PORTS
# Chains 0 to 6 run on core_clk, and every port keeps 60% of the period outside.
set core_inputs [get_ports {load_valid load_data[*] done_ready bt_free core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {load_ready org_valid org_data[*] done_valid done_word[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 6000 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 6000 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# RING PORTS
# Chain 7 runs on ring_clk.
set ring_budget 6000
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}[at_mean_arrival ring_clk] -max $ring_budget $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max $ring_budget $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# CROSSINGS
set reset_bound 10000
source [file join [file dirname [info script]] engine_crossings.sdc]
