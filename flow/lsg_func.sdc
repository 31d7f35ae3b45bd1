source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 6.734 [get_ports clk]
# aclk is divided from clk on the chip: its rising edges coincide with every other clk rising edge
create_clock -name aclk -period 13.468 -waveform {0 6.734} [get_ports aclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# the chip drives the aclk pin ahead of the clk pin by the lead in the integration notes, within 100 ps, so that the
# registers of the two clocks are clocked within 100 ps of each other; paths between them carry that skew on top
set_clock_uncertainty -setup 0.3 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.3 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.15 -from [get_clocks aclk] -to [get_clocks clk]

# test controls
# scan_mode is low in functional operation, so clock gates follow their enables and resets pass their synchronizers
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional operation; the flow leaves it free so that repair also sees the shift paths
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

# electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# video in and out, against clk
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2.7 [get_ports vin_*]
set_input_delay {*}$core -min 0.0 [get_ports vin_*]
set_output_delay {*}$core -max 3.0 [get_ports vout_*]
set_output_delay {*}$core -min 0.0 [get_ports vout_*]

# register bus, against aclk
set bus [at_mean_arrival aclk]
set_input_delay {*}$bus -max 6.7 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$bus -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$bus -max 6.7 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$bus -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# scan, against the clock of each chain; chain 7 holds the aclk registers
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
# scan_en changes well ahead of the capture edge; its tree gets the whole clk period
set_input_delay {*}$core 0.0 [get_ports scan_en]
set_output_delay {*}$core -max 2.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$bus -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and aresetn are asynchronous and enter only the first stage of their synchronizers. Their arrival there is
# bounded to one clk period, and hold is not checked because the second stage absorbs any metastability.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock aclk 0.0 [get_ports aresetn]
set synchronizers [get_pins {u_core_reset.stage*/D u_bus_reset.stage*/D}]
set_max_delay -ignore_clock_latency 6.734 -from [get_ports {rst_n aresetn}] -to $synchronizers
set_false_path -hold -from [get_ports {rst_n aresetn}] -to $synchronizers
