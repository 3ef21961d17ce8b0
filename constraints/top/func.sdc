# Top functional mode clocks

# Create the core and ring clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Functional operation holds both test controls low, which parks the scan
# muxes and keeps both reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
