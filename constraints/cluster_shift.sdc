source /opt/signoff/sdc.tcl

# CLOCKS
# Scan shift runs every clock at 100 MHz from the tester. test_mode holds the core clock
# mux on ref_clk, so core_clk reaches only the PLL side of the mux.
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name core_clk -period 10000 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The mux's gates still join core_clk to the output, though test_mode selects ref_clk, so
# core_clk stops at the mux output.
set core_mux [get_pins -of_objects [get_nets core_clk] -filter "direction == output"]
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $core_mux

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The backtrace memories have a typical view only, so they take 10% instead of 5%. Their
# setup and hold checks grow by 10% as well, which makes the 50 ps of hold 55 ps.
set memories [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# TEST PINS
# Shift holds scan_en and test_mode high throughout, as the scan shift run drives them.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# FABRIC PORTS
# Every port keeps 60% of the shift period outside.
set fabric_inputs [get_ports {job_valid job_data[*] res_ready scan_in[36] scan_in[39]}]
set fabric_outputs [get_ports {job_ready res_valid res_data[*] scan_out[36] scan_out[39]}]
set_input_delay {*}[at_mean_arrival fabric_clk] -max 6000 $fabric_inputs
set_input_delay {*}[at_mean_arrival fabric_clk] -min 0 $fabric_inputs
set_output_delay {*}[at_mean_arrival fabric_clk] -max 6000 $fabric_outputs
set_output_delay {*}[at_mean_arrival fabric_clk] -min 0 $fabric_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[7] scan_in[15] scan_in[23] scan_in[31] scan_in[37]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7] scan_out[15] scan_out[23] scan_out[31] scan_out[37]}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 6000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 6000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# CORE AND REFERENCE CHAINS
# The core chains shift on ref_clk through the mux, beside chain 38 in clock_ctrl.
set core_chains {32 33 34 35 38}
foreach engine {0 1 2 3} {
    foreach chain {0 1 2 3 4 5 6} {
        lappend core_chains [expr {8 * $engine + $chain}]
    }
}
set ref_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set ref_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}[at_mean_arrival ref_clk] -max 6000 $ref_inputs
set_input_delay {*}[at_mean_arrival ref_clk] -min 0 $ref_inputs
set_output_delay {*}[at_mean_arrival ref_clk] -max 6000 $ref_outputs
set_output_delay {*}[at_mean_arrival ref_clk] -min 0 $ref_outputs

# RESET PORTS
# The resets stay released while a chain shifts: every scan flop takes its reset through its
# D input, which scan_en deselects, and the tester resets the design only between shifts, as
# the scan shift simulation does. test_mode would otherwise pass fabric_rst_n straight to
# job_ready and res_valid, a port-to-port path that two 60% budgets can never meet.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n ring_rst_n}]

# CROSSINGS
set reset_bound 10000
source [file join [file dirname [info script]] cluster_crossings.sdc]

# ENGINES IN FLAT TIMING
# Where the engines' netlists are linked under the top, each copy keeps its own crossings and
# its register files their 10% derate. Sign-off times the top against the engine's views.
if {[llength [get_cells -quiet u_engine0/*]]} {
    set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late 1.10 -cell_delay $register_files
    set_timing_derate -early 1.10 -cell_check $register_files
    set_timing_derate -late 1.10 -cell_check $register_files
    foreach prefix {u_engine0/ u_engine1/ u_engine2/ u_engine3/} {
        source [file join [file dirname [info script]] engine_crossings.sdc]
    }
    unset prefix
}
