# North edge: register ring and scan

# Budget 4.5 ns on the ring
# The ring reset is released synchronously, so it has the ring inputs' budget.
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 4500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Budget 35 percent of the core period on the core chains
set core_edge [at_mean_arrival core_clk]
set scan_budget [expr {0.35 * [get_property [get_clocks core_clk] period]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# Budget the test controls like a core chain
set test_controls [get_ports {scan_enable test_mode}]
set_input_delay {*}$core_edge -max $scan_budget $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls

# Budget 35 percent of the ring period on the ring chain
set ring_scan_budget [expr {0.35 * [get_property [get_clocks ring_clk] period]}]
set_input_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[18]}]
