# Slice implementation margin on input hold

# Repair input hold 15 ps beyond the budget
# The flow alone reads this file. Routing took the input wr_data[16] from the
# repaired 10 ps to -6.1 ps at FF (signoff-slice-2), and flat timing reads
# a block's hold a few picoseconds worse than the block alone. A margin of
# 25 ps on every path instead asked for hold buffers at 6,184 endpoints and
# stopped at the buffer limit.
set_input_delay {*}$core_edge -min -15 $north_inputs
set_input_delay {*}$core_edge -min -15 $south_inputs
