# Top sign-off configuration

include = "signoff/pwt_top.limits.toml"
design = "design.json"

# Slice views: the abstract from the slice flow
[vars]
slice_views = "build/slice/abstract"

[files]
synth = "build/top/results/asap7/pwt_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/pwt_top/base/6_final.odb"
gds = "build/top/results/asap7/pwt_top/base/6_final.gds"

# Slices: the placed slice's abstract; its RTL stands in the design's files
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
sdc = ["constraints/top/func.sdc", "constraints/top/margins.sdc", "constraints/top/boundary.sdc",
       "constraints/top/west.sdc", "constraints/top/east.sdc", "constraints/top/north.sdc",
       "constraints/top/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc", "constraints/top/margins.sdc", "constraints/top/boundary.sdc",
       "constraints/top/west.sdc", "constraints/top/east.sdc", "constraints/top/north.sdc",
       "constraints/top/crossings.sdc"]

# Port budgets that the specification leaves open: the scan ports at 35% of
# their clock in both modes, and the edge budgets kept during shift
[[timing.port]]
name = "scan_*"
input_pct = [0, 35]
output_pct = [0, 35]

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
reason = "the flow swaps the top's registers for their scan twins after the floorplan and stitches chains 16 to 18 by placement, so those scan outputs are driven only in the layout; the clock gates from synthesis take test_mode on their test enable"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage synchronizer of its own domain"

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
[[goal]]
figure = "bench_interleave_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_streams_cycles_per_line"
max = 2.0
