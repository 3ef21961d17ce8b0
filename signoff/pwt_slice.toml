# Slice sign-off configuration

include = "signoff/pwt_slice.limits.toml"
design = "designs/pwt_slice.json"

# The database that the layout checks read, from the slice's ECO stage; CI
# points it at the placed slice
[vars]
slice_odb = "build/slice/results/asap7/pwt_slice/eco/6_final.odb"
slice_gds = "build/slice/results/asap7/pwt_slice/eco/6_final.gds"

[files]
synth = "build/slice/results/asap7/pwt_slice/base/1_2_yosys.v"
odb = "$slice_odb"
gds = "$slice_gds"

# Static IR drop at the workload's power in the functional mode
# No sources are listed, so each supply is fed over the slice's own M6 pins,
# as it is at the top.
[power]
mode = "func"

# Memories: the kit's LEF and Liberty, the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

# The bench runs the slice inside the top, so the top's register files need their model
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Modes: functional at 941 ps, scan shift at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc", "constraints/slice/margins.sdc", "constraints/slice/boundary.sdc",
       "constraints/slice/north.sdc", "constraints/slice/south.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc", "constraints/slice/margins.sdc", "constraints/slice/boundary.sdc",
       "constraints/slice/north.sdc", "constraints/slice/south.sdc"]

# Ports: the specification's slice port budget, 60% of the period outside
# the slice in either mode, a mid-size buffer at each input and the first
# repeater of the top's wire at each output
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0
input_pct = [0, 60]
output_pct = [0, 60]

# Outputs and inputs that the design leaves constant or unread
[[allow]]
what = "constant_output"
names = ["xmit_header[7]", "xmit_header[8]"]
reason = "the slice number field of the tag is filled in by the top's merge from the granted slice, so every slice drives it 0"

[[allow]]
what = "constant_output"
names = ["xmit_header[11]"]
reason = "the ordering flag is a reserved header bit, driven 0 until the late ordering change uses it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no synchronizer of its own to bypass, since the top registers its reset, so test_mode reaches no logic; the port keeps one scan interface for the four slices and the top"

# Scan chains and clock gate test enables
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_enable = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps every register for its scan twin after the floorplan and stitches four chains by placement, so scan_out is driven only in the layout; the clock gates from synthesis take scan_enable on their test enable"
