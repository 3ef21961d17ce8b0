# Top scan shift clocks

# Create the tester's shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift holds both test controls high, so every chain shifts, every clock
# gate is open and both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]
