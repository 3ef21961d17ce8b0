# Top implementation clocks

# Create the functional clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Leave scan_enable free here, unlike either sign-off mode, so that placement
# and repair also see the shift paths and their hold. The enable itself is
# static in both modes, so drop its setup check rather than build a 941 ps
# tree to every scan flop and slice.
set_false_path -setup -from [get_ports scan_enable]

# Hold test_mode low as in functional mode, because it only selects the reset
# bypass and opens the clock gates, both timed by sign-off in shift at 10 ns.
set_case_analysis 0 [get_ports test_mode]
