# Slice scan shift clock

# Create the tester's shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Drive the clock pin from a mid-size buffer, like every other input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]

# Shift holds both test controls high, so every chain shifts and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]
