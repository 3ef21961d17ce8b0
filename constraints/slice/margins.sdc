# Slice clock margins

# Set jitter and skew allowance
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view, so they get twice the derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
