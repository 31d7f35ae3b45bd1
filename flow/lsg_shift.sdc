source /opt/signoff/sdc.tcl

# clocks
# the tester drives clk and aclk together at 50 MHz
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name aclk -period 20.0 [get_ports aclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# shift holds scan_mode and scan_en high: every flip-flop takes its scan input, clock gates are open and resets bypass
# their synchronizers
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# ports, against the tester's strobe on the clock of each port
set core [at_mean_arrival clk]
set bus [at_mean_arrival aclk]
set bus_inputs [get_ports {s_axi_* aresetn scan_in[7]} -filter "direction == input"]
set bus_outputs [get_ports {s_axi_* scan_out[7]} -filter "direction == output"]
set core_inputs [get_ports {vin_* rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {vout_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 5.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$bus -max 5.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 5.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs
