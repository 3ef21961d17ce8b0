# Slice implementation clock

# Create the functional clock
create_clock -name core_clk -period 941 [get_ports core_clk]

# Drive the clock pin from a mid-size buffer, like every other input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]

# Leave scan_enable and test_mode free here, unlike either sign-off mode, so
# that placement and repair also see the shift paths and their hold.

# scan_enable changes only between shift cycles of 10 ns, and both sign-off
# modes hold it constant, so its fanout tree to every scan flop and clock
# gate need not settle within one functional cycle. Its hold stays timed.
set_false_path -setup -from [get_ports scan_enable]
