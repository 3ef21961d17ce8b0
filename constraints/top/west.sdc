# West edge: link transmit, host responses and snoops

# Collect the west ports
set west_inputs [get_ports {tx_credit rsp_valid rsp_tag[*] rsp_retry snp_valid snp_id[*] snp_address[*]}]
set west_outputs [get_ports {tx_valid tx_data[*] tx_byte_enable[*] tx_header[*] snp_ready snp_answer_valid snp_answer_id[*] snp_answer_hit}]

# Budget 330 ps outside the block
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 330 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 330 $west_outputs
set_output_delay {*}$core_edge -min 0 $west_outputs
