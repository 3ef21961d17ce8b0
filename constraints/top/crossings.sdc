# Clock crossings and asynchronous resets

# The two clocks are asynchronous. Every crossing ends in a two-stage
# synchronizer or in data held stable from request to acknowledge, so bound
# the wire by one core period and drop the hold check.
set crossing_bound [get_property [get_clocks core_clk] period]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The core reset is asserted asynchronously and released through a two-stage
# synchronizer, so bound its wire by one core period and drop hold. The ring
# reset is released synchronously to ring_clk and has a budget on the north
# edge.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
