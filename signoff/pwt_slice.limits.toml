# Larawag-PWT slice (hardened partition, four instances at the top)
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_128x64 = 1.5, fakeram_32x46 = 1.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline frozen at RTL freeze: 83.16 um x 187.65 um, the 54% start utilization of the first synthesis
[[goal]]
figure = "die_area_um2"
min = 15604
max = 15606
