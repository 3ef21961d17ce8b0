# Slice timing view clock

# Create the functional clock with no driving cell on its pin
# write_timing_model counts a clock pin's driving cell into every arc of the
# view, which would hide 25 ps of hold from the top.
create_clock -name core_clk -period 941 [get_ports core_clk]
