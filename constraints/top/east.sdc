# East edge: fabric intake and completions

# Collect the east ports
set east_inputs [get_ports {in_valid in_last in_data[*] in_byte_enable[*] in_address[*] in_source[*]}]
set east_outputs [get_ports {in_ready cpl_valid cpl_source[*]}]

# Budget 470 ps outside the block
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 470 $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs
set_output_delay {*}$core_edge -max 470 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs
