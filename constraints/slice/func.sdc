# Slice functional mode clock

# Create the functional clock
create_clock -name core_clk -period 941 [get_ports core_clk]

# Drive the clock pin from a mid-size buffer, like every other input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]

# Functional operation holds both test controls low, which parks the scan
# muxes and lets every clock gate follow its enable.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
