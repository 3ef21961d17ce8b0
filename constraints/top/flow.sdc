# Top implementation clocks

# Create the functional clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Leave scan_enable free here, unlike either sign-off mode, so that placement
# and repair also see the shift paths and their hold. The enable itself is
# static in both modes, so drop its setup check rather than build a 941 ps
# tree to every scan flop and slice.
set_false_path -setup -from [get_ports scan_enable]

# Leave test_mode free too, for the same reason and with the same setup
# exception: it only selects the reset bypass, which sign-off times in shift
# at 10 ns. Held by case analysis here, its port got no buffer and its net no
# repair, and it reached the reset bypass cells with a 1.77 ns slew
# (top-route-1, signoff electrical).
set_false_path -setup -from [get_ports test_mode]
