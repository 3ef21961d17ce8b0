# Top sign-off after the late ordering change

include = "signoff/pwt_top.limits.toml"
design = "build/eco/src/design.json"
# Time-outs: the top is about four times the slice, and drc reads both levels flat
patience = 4

# The design reads the patched copy that make eco-src writes. The physical
# ECO writes the slice's views and the top's databases as the order variant.
[vars]
slice_views = "build/slice/views_order"
order_results = "build/top/results/asap7/pwt_top/order"
frozen_odb = "build/top/results/asap7/pwt_top/base/6_final.odb"

[files]
synth = "$order_results/1_2_yosys.v"
odb = "$order_results/6_final.odb"
gds = "$order_results/6_final.gds"

# Outline, ports and pins stay those of the frozen top
# The physical ECO adds what it keeps of the placement and wiring.
[frozen]
start = "$frozen_odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO changes the slices' logic and the top's timing constraints only, so the die, its ports and their pins stay as frozen"

# Slices: the routed slice's abstract and timing views; its RTL stands in the design's files
[[macro]]
name = "pwt_slice"
lef = "$slice_views/pwt_slice.lef"
lib = { slow = "$slice_views/pwt_slice_slow.lib", typical = "$slice_views/pwt_slice_typical.lib", fast = "$slice_views/pwt_slice_fast.lib" }

# Memories: the kit's LEF and Liberty, the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

# Modes: functional at 941 ps, scan shift at 10 ns
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/top/func.sdc", "build/eco/src/constraints/top/margins.sdc",
       "build/eco/src/constraints/top/boundary.sdc", "build/eco/src/constraints/top/west.sdc",
       "build/eco/src/constraints/top/east.sdc", "build/eco/src/constraints/top/north.sdc",
       "build/eco/src/constraints/top/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/top/shift.sdc", "build/eco/src/constraints/top/margins.sdc",
       "build/eco/src/constraints/top/boundary.sdc", "build/eco/src/constraints/top/west.sdc",
       "build/eco/src/constraints/top/east.sdc", "build/eco/src/constraints/top/north.sdc",
       "build/eco/src/constraints/top/crossings.sdc"]

# Port budgets that the specification leaves open: the scan ports at 35% of
# their clock in both modes, and the edge budgets kept during shift
[[timing.port]]
name = "scan_*"
input_pct = [0, 35]
output_pct = [0, 35]

# The ring reset is released synchronously to ring_clk, with the ring inputs'
# budget
[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "snp_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Scan chains and clock gate test enables
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_enable = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps the top's registers for their scan twins after the floorplan and stitches chains 16 to 18 by placement, so those scan outputs are driven only in the layout; the clock gates from synthesis take scan_enable on their test enable, as the flow's CLOCK_GATE_TEST_PORT sets"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-stage synchronizer of the core domain; the ring reset is released synchronously to ring_clk and timed on the north edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives each reset as a static input during shift"

# Configuration and counter handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_request*", "u_ring_node.counter_acknowledge*",
        "u_config_crossing.config_acknowledge*", "u_config_crossing.config_ask*",
        "u_config_crossing.counter_request*", "u_config_crossing.counters_live*"]
reason = "request, acknowledge and ask levels of the four-phase handshakes, each one register that changes at most once per phase, into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_data*", "u_config_crossing.counter_data*"]
reason = "the configuration set and the counter snapshot are held stable from request to acknowledge, and the receiving registers load only on the synchronized request"

# Sustained workloads of the project's own: interleaved and four aligned streams at one line every two cycles
# Byte offset of a snooped line: the snoop matches whole 64-byte lines
[[allow]]
what = "unread_input"
names = ["snp_address[0]", "snp_address[1]", "snp_address[2]", "snp_address[3]", "snp_address[4]", "snp_address[5]"]
reason = "snp_address is the byte address of a 64-byte line and its bits [5:0] are ignored (Larawag-PWT interface, snoop port; Larawag-PWT design review, DR-7), so the snoop reads bits [45:6] only"

[[goal]]
figure = "bench_interleave_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_streams_cycles_per_line"
max = 2.0

# Supply feed points, generated by flow/top/bumps.py as for the frozen top: VDD and VSS bumps on a 50 um grid each over the whole die
# (VDD 8 by 5, VSS 9 by 5), each a 16 um pad that feeds the M9 strap under it at five points
[power]
sources.VDD = [
  ["M9", 34.48, 23.06], ["M9", 34.48, 26.06], ["M9", 34.48, 29.06], ["M9", 34.48, 32.06], ["M9", 34.48, 35.06],
  ["M9", 84.48, 23.06], ["M9", 84.48, 26.06], ["M9", 84.48, 29.06], ["M9", 84.48, 32.06], ["M9", 84.48, 35.06],
  ["M9", 134.48, 23.06], ["M9", 134.48, 26.06], ["M9", 134.48, 29.06], ["M9", 134.48, 32.06], ["M9", 134.48, 35.06],
  ["M9", 184.48, 23.06], ["M9", 184.48, 26.06], ["M9", 184.48, 29.06], ["M9", 184.48, 32.06], ["M9", 184.48, 35.06],
  ["M9", 234.48, 23.06], ["M9", 234.48, 26.06], ["M9", 234.48, 29.06], ["M9", 234.48, 32.06], ["M9", 234.48, 35.06],
  ["M9", 284.48, 23.06], ["M9", 284.48, 26.06], ["M9", 284.48, 29.06], ["M9", 284.48, 32.06], ["M9", 284.48, 35.06],
  ["M9", 334.48, 23.06], ["M9", 334.48, 26.06], ["M9", 334.48, 29.06], ["M9", 334.48, 32.06], ["M9", 334.48, 35.06],
  ["M9", 384.48, 23.06], ["M9", 384.48, 26.06], ["M9", 384.48, 29.06], ["M9", 384.48, 32.06], ["M9", 384.48, 35.06],
  ["M9", 34.48, 73.06], ["M9", 34.48, 76.06], ["M9", 34.48, 79.06], ["M9", 34.48, 82.06], ["M9", 34.48, 85.06],
  ["M9", 84.48, 73.06], ["M9", 84.48, 76.06], ["M9", 84.48, 79.06], ["M9", 84.48, 82.06], ["M9", 84.48, 85.06],
  ["M9", 134.48, 73.06], ["M9", 134.48, 76.06], ["M9", 134.48, 79.06], ["M9", 134.48, 82.06], ["M9", 134.48, 85.06],
  ["M9", 184.48, 73.06], ["M9", 184.48, 76.06], ["M9", 184.48, 79.06], ["M9", 184.48, 82.06], ["M9", 184.48, 85.06],
  ["M9", 234.48, 73.06], ["M9", 234.48, 76.06], ["M9", 234.48, 79.06], ["M9", 234.48, 82.06], ["M9", 234.48, 85.06],
  ["M9", 284.48, 73.06], ["M9", 284.48, 76.06], ["M9", 284.48, 79.06], ["M9", 284.48, 82.06], ["M9", 284.48, 85.06],
  ["M9", 334.48, 73.06], ["M9", 334.48, 76.06], ["M9", 334.48, 79.06], ["M9", 334.48, 82.06], ["M9", 334.48, 85.06],
  ["M9", 384.48, 73.06], ["M9", 384.48, 76.06], ["M9", 384.48, 79.06], ["M9", 384.48, 82.06], ["M9", 384.48, 85.06],
  ["M9", 34.48, 123.06], ["M9", 34.48, 126.06], ["M9", 34.48, 129.06], ["M9", 34.48, 132.06], ["M9", 34.48, 135.06],
  ["M9", 84.48, 123.06], ["M9", 84.48, 126.06], ["M9", 84.48, 129.06], ["M9", 84.48, 132.06], ["M9", 84.48, 135.06],
  ["M9", 134.48, 123.06], ["M9", 134.48, 126.06], ["M9", 134.48, 129.06], ["M9", 134.48, 132.06], ["M9", 134.48, 135.06],
  ["M9", 184.48, 123.06], ["M9", 184.48, 126.06], ["M9", 184.48, 129.06], ["M9", 184.48, 132.06], ["M9", 184.48, 135.06],
  ["M9", 234.48, 123.06], ["M9", 234.48, 126.06], ["M9", 234.48, 129.06], ["M9", 234.48, 132.06], ["M9", 234.48, 135.06],
  ["M9", 284.48, 123.06], ["M9", 284.48, 126.06], ["M9", 284.48, 129.06], ["M9", 284.48, 132.06], ["M9", 284.48, 135.06],
  ["M9", 334.48, 123.06], ["M9", 334.48, 126.06], ["M9", 334.48, 129.06], ["M9", 334.48, 132.06], ["M9", 334.48, 135.06],
  ["M9", 384.48, 123.06], ["M9", 384.48, 126.06], ["M9", 384.48, 129.06], ["M9", 384.48, 132.06], ["M9", 384.48, 135.06],
  ["M9", 34.48, 173.06], ["M9", 34.48, 176.06], ["M9", 34.48, 179.06], ["M9", 34.48, 182.06], ["M9", 34.48, 185.06],
  ["M9", 84.48, 173.06], ["M9", 84.48, 176.06], ["M9", 84.48, 179.06], ["M9", 84.48, 182.06], ["M9", 84.48, 185.06],
  ["M9", 134.48, 173.06], ["M9", 134.48, 176.06], ["M9", 134.48, 179.06], ["M9", 134.48, 182.06], ["M9", 134.48, 185.06],
  ["M9", 184.48, 173.06], ["M9", 184.48, 176.06], ["M9", 184.48, 179.06], ["M9", 184.48, 182.06], ["M9", 184.48, 185.06],
  ["M9", 234.48, 173.06], ["M9", 234.48, 176.06], ["M9", 234.48, 179.06], ["M9", 234.48, 182.06], ["M9", 234.48, 185.06],
  ["M9", 284.48, 173.06], ["M9", 284.48, 176.06], ["M9", 284.48, 179.06], ["M9", 284.48, 182.06], ["M9", 284.48, 185.06],
  ["M9", 334.48, 173.06], ["M9", 334.48, 176.06], ["M9", 334.48, 179.06], ["M9", 334.48, 182.06], ["M9", 334.48, 185.06],
  ["M9", 384.48, 173.06], ["M9", 384.48, 176.06], ["M9", 384.48, 179.06], ["M9", 384.48, 182.06], ["M9", 384.48, 185.06],
  ["M9", 34.48, 223.06], ["M9", 34.48, 226.06], ["M9", 34.48, 229.06], ["M9", 34.48, 232.06], ["M9", 34.48, 235.06],
  ["M9", 84.48, 223.06], ["M9", 84.48, 226.06], ["M9", 84.48, 229.06], ["M9", 84.48, 232.06], ["M9", 84.48, 235.06],
  ["M9", 134.48, 223.06], ["M9", 134.48, 226.06], ["M9", 134.48, 229.06], ["M9", 134.48, 232.06], ["M9", 134.48, 235.06],
  ["M9", 184.48, 223.06], ["M9", 184.48, 226.06], ["M9", 184.48, 229.06], ["M9", 184.48, 232.06], ["M9", 184.48, 235.06],
  ["M9", 234.48, 223.06], ["M9", 234.48, 226.06], ["M9", 234.48, 229.06], ["M9", 234.48, 232.06], ["M9", 234.48, 235.06],
  ["M9", 284.48, 223.06], ["M9", 284.48, 226.06], ["M9", 284.48, 229.06], ["M9", 284.48, 232.06], ["M9", 284.48, 235.06],
  ["M9", 334.48, 223.06], ["M9", 334.48, 226.06], ["M9", 334.48, 229.06], ["M9", 334.48, 232.06], ["M9", 334.48, 235.06],
  ["M9", 384.48, 223.06], ["M9", 384.48, 226.06], ["M9", 384.48, 229.06], ["M9", 384.48, 232.06], ["M9", 384.48, 235.06],
]
sources.VSS = [
  ["M9", 7.08, 23.06], ["M9", 7.08, 26.06], ["M9", 7.08, 29.06], ["M9", 7.08, 32.06], ["M9", 7.08, 35.06],
  ["M9", 57.08, 23.06], ["M9", 57.08, 26.06], ["M9", 57.08, 29.06], ["M9", 57.08, 32.06], ["M9", 57.08, 35.06],
  ["M9", 107.08, 23.06], ["M9", 107.08, 26.06], ["M9", 107.08, 29.06], ["M9", 107.08, 32.06], ["M9", 107.08, 35.06],
  ["M9", 157.08, 23.06], ["M9", 157.08, 26.06], ["M9", 157.08, 29.06], ["M9", 157.08, 32.06], ["M9", 157.08, 35.06],
  ["M9", 207.08, 23.06], ["M9", 207.08, 26.06], ["M9", 207.08, 29.06], ["M9", 207.08, 32.06], ["M9", 207.08, 35.06],
  ["M9", 257.08, 23.06], ["M9", 257.08, 26.06], ["M9", 257.08, 29.06], ["M9", 257.08, 32.06], ["M9", 257.08, 35.06],
  ["M9", 307.08, 23.06], ["M9", 307.08, 26.06], ["M9", 307.08, 29.06], ["M9", 307.08, 32.06], ["M9", 307.08, 35.06],
  ["M9", 357.08, 23.06], ["M9", 357.08, 26.06], ["M9", 357.08, 29.06], ["M9", 357.08, 32.06], ["M9", 357.08, 35.06],
  ["M9", 407.08, 23.06], ["M9", 407.08, 26.06], ["M9", 407.08, 29.06], ["M9", 407.08, 32.06], ["M9", 407.08, 35.06],
  ["M9", 7.08, 73.06], ["M9", 7.08, 76.06], ["M9", 7.08, 79.06], ["M9", 7.08, 82.06], ["M9", 7.08, 85.06],
  ["M9", 57.08, 73.06], ["M9", 57.08, 76.06], ["M9", 57.08, 79.06], ["M9", 57.08, 82.06], ["M9", 57.08, 85.06],
  ["M9", 107.08, 73.06], ["M9", 107.08, 76.06], ["M9", 107.08, 79.06], ["M9", 107.08, 82.06], ["M9", 107.08, 85.06],
  ["M9", 157.08, 73.06], ["M9", 157.08, 76.06], ["M9", 157.08, 79.06], ["M9", 157.08, 82.06], ["M9", 157.08, 85.06],
  ["M9", 207.08, 73.06], ["M9", 207.08, 76.06], ["M9", 207.08, 79.06], ["M9", 207.08, 82.06], ["M9", 207.08, 85.06],
  ["M9", 257.08, 73.06], ["M9", 257.08, 76.06], ["M9", 257.08, 79.06], ["M9", 257.08, 82.06], ["M9", 257.08, 85.06],
  ["M9", 307.08, 73.06], ["M9", 307.08, 76.06], ["M9", 307.08, 79.06], ["M9", 307.08, 82.06], ["M9", 307.08, 85.06],
  ["M9", 357.08, 73.06], ["M9", 357.08, 76.06], ["M9", 357.08, 79.06], ["M9", 357.08, 82.06], ["M9", 357.08, 85.06],
  ["M9", 407.08, 73.06], ["M9", 407.08, 76.06], ["M9", 407.08, 79.06], ["M9", 407.08, 82.06], ["M9", 407.08, 85.06],
  ["M9", 7.08, 123.06], ["M9", 7.08, 126.06], ["M9", 7.08, 129.06], ["M9", 7.08, 132.06], ["M9", 7.08, 135.06],
  ["M9", 57.08, 123.06], ["M9", 57.08, 126.06], ["M9", 57.08, 129.06], ["M9", 57.08, 132.06], ["M9", 57.08, 135.06],
  ["M9", 107.08, 123.06], ["M9", 107.08, 126.06], ["M9", 107.08, 129.06], ["M9", 107.08, 132.06], ["M9", 107.08, 135.06],
  ["M9", 157.08, 123.06], ["M9", 157.08, 126.06], ["M9", 157.08, 129.06], ["M9", 157.08, 132.06], ["M9", 157.08, 135.06],
  ["M9", 207.08, 123.06], ["M9", 207.08, 126.06], ["M9", 207.08, 129.06], ["M9", 207.08, 132.06], ["M9", 207.08, 135.06],
  ["M9", 257.08, 123.06], ["M9", 257.08, 126.06], ["M9", 257.08, 129.06], ["M9", 257.08, 132.06], ["M9", 257.08, 135.06],
  ["M9", 307.08, 123.06], ["M9", 307.08, 126.06], ["M9", 307.08, 129.06], ["M9", 307.08, 132.06], ["M9", 307.08, 135.06],
  ["M9", 357.08, 123.06], ["M9", 357.08, 126.06], ["M9", 357.08, 129.06], ["M9", 357.08, 132.06], ["M9", 357.08, 135.06],
  ["M9", 407.08, 123.06], ["M9", 407.08, 126.06], ["M9", 407.08, 129.06], ["M9", 407.08, 132.06], ["M9", 407.08, 135.06],
  ["M9", 7.08, 173.06], ["M9", 7.08, 176.06], ["M9", 7.08, 179.06], ["M9", 7.08, 182.06], ["M9", 7.08, 185.06],
  ["M9", 57.08, 173.06], ["M9", 57.08, 176.06], ["M9", 57.08, 179.06], ["M9", 57.08, 182.06], ["M9", 57.08, 185.06],
  ["M9", 107.08, 173.06], ["M9", 107.08, 176.06], ["M9", 107.08, 179.06], ["M9", 107.08, 182.06], ["M9", 107.08, 185.06],
  ["M9", 157.08, 173.06], ["M9", 157.08, 176.06], ["M9", 157.08, 179.06], ["M9", 157.08, 182.06], ["M9", 157.08, 185.06],
  ["M9", 207.08, 173.06], ["M9", 207.08, 176.06], ["M9", 207.08, 179.06], ["M9", 207.08, 182.06], ["M9", 207.08, 185.06],
  ["M9", 257.08, 173.06], ["M9", 257.08, 176.06], ["M9", 257.08, 179.06], ["M9", 257.08, 182.06], ["M9", 257.08, 185.06],
  ["M9", 307.08, 173.06], ["M9", 307.08, 176.06], ["M9", 307.08, 179.06], ["M9", 307.08, 182.06], ["M9", 307.08, 185.06],
  ["M9", 357.08, 173.06], ["M9", 357.08, 176.06], ["M9", 357.08, 179.06], ["M9", 357.08, 182.06], ["M9", 357.08, 185.06],
  ["M9", 407.08, 173.06], ["M9", 407.08, 176.06], ["M9", 407.08, 179.06], ["M9", 407.08, 182.06], ["M9", 407.08, 185.06],
  ["M9", 7.08, 223.06], ["M9", 7.08, 226.06], ["M9", 7.08, 229.06], ["M9", 7.08, 232.06], ["M9", 7.08, 235.06],
  ["M9", 57.08, 223.06], ["M9", 57.08, 226.06], ["M9", 57.08, 229.06], ["M9", 57.08, 232.06], ["M9", 57.08, 235.06],
  ["M9", 107.08, 223.06], ["M9", 107.08, 226.06], ["M9", 107.08, 229.06], ["M9", 107.08, 232.06], ["M9", 107.08, 235.06],
  ["M9", 157.08, 223.06], ["M9", 157.08, 226.06], ["M9", 157.08, 229.06], ["M9", 157.08, 232.06], ["M9", 157.08, 235.06],
  ["M9", 207.08, 223.06], ["M9", 207.08, 226.06], ["M9", 207.08, 229.06], ["M9", 207.08, 232.06], ["M9", 207.08, 235.06],
  ["M9", 257.08, 223.06], ["M9", 257.08, 226.06], ["M9", 257.08, 229.06], ["M9", 257.08, 232.06], ["M9", 257.08, 235.06],
  ["M9", 307.08, 223.06], ["M9", 307.08, 226.06], ["M9", 307.08, 229.06], ["M9", 307.08, 232.06], ["M9", 307.08, 235.06],
  ["M9", 357.08, 223.06], ["M9", 357.08, 226.06], ["M9", 357.08, 229.06], ["M9", 357.08, 232.06], ["M9", 357.08, 235.06],
  ["M9", 407.08, 223.06], ["M9", 407.08, 226.06], ["M9", 407.08, 229.06], ["M9", 407.08, 232.06], ["M9", 407.08, 235.06],
]
