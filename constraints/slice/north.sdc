# Slice north edge: intake, answers, wakes and snoops

# Collect the north ports
set north_inputs [get_ports {wr_* rsp_* wake_* snp_valid snp_entry[*] snp_set[*] snp_address[*]}]
set north_outputs [get_ports {release_* retry_* answer_error snp_result_*}]

# Apply the slice budget
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max $port_budget $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs
set_output_delay {*}$core_edge -max $port_budget $north_outputs
set_output_delay {*}$core_edge -min 0 $north_outputs
