# Slice timing view clock

# Create the functional clock, with no driving cell on any port
# write_timing_model counts a port's driving cell into every arc from it,
# which would hide 25 ps of hold from the top. It sets port delays, loads
# and derates aside, so the clock is all that the view needs.
create_clock -name core_clk -period 941 [get_ports core_clk]
