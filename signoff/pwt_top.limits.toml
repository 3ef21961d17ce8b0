# Larawag-PWT top: four pwt_slice partitions, scheduler, transmit merge, intake and register ring
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# every port: a neighbour's mid-size buffer drives each input, each output sees a short wire and a register
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# west edge: link transmit, host responses, snoops
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# east edge: fabric intake and completions
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# north edge: register ring on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# sustained workload: one line every two cycles at the tolerated acknowledge round trip
[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

[[goal]]
figure = "tolerated_round_trip_cycles"
value = "bench_round_trip_cycles * 128.0 / bench_tags_per_slice"
min = 990

# uncontended snoop lookup, west pin to west pin
[[goal]]
figure = "bench_snoop_cycles"
max = 8

# outline frozen at RTL freeze: 428.22 um x 258.12 um (1.66:1), four slices with 11.88 um channels
[[goal]]
figure = "die_area_um2"
max = 110533
