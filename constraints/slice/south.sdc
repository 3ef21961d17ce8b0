# Slice south edge: transmit, reset and scan

# Collect the south ports
set south_inputs [get_ports {xmit_grant rst_n scan_enable test_mode scan_in[*]}]
set south_outputs [get_ports {xmit_request xmit_valid xmit_data[*] xmit_byte_enable[*] xmit_header[*] scan_out[*]}]

# Apply the slice budget
# The reset and scan ports come from top registers like the data ports.
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max $port_budget $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max $port_budget $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs
