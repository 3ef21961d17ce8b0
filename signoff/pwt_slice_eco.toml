# Slice sign-off after the late ordering change

include = "signoff/pwt_slice.limits.toml"
design = "build/eco/src/designs/pwt_slice.json"

# The design reads the patched copy that make eco-src writes. The physical
# ECO (make slice-order) starts from the closed slice, the eco variant's final
# database, and writes its databases as the order variant of the slice flow.
[vars]
order_results = "build/slice/results/asap7/pwt_slice/order"
closed_odb = "build/slice/results/asap7/pwt_slice/eco/6_final.odb"

[files]
synth = "$order_results/1_2_yosys.v"
odb = "$order_results/6_final.odb"
gds = "$order_results/6_final.gds"

# Outline, ports, pins, placement and clock tree stay those of the closed slice
# The ECO places its new cells in free rows around the locked rest and
# routes only the nets whose pins changed, which lie on every routing layer,
# so no layer is kept whole. The swept tie is named as the closed slice of
# make-signoff-5 names it (order: 1 cells swept: TIELOx1_ASAP7_75t_L 1), and a
# closed slice built from other sources names it otherwise.
[frozen]
start = "$closed_odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_48223__3", "u_transmit.slot_order*", "u_transmit.xmit_header[11]*"]
reason = "the top's floorplan, channels and views assume the closed slice's outline, pins and placement, which the ECO must not move; the exceptions are the cell that the ECO sweeps (the tie on xmit_header[11]) and the five registers that it adds, which join the clock tree as new sinks"

# Static IR drop at the workload's power in the functional mode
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
sdc = ["build/eco/src/constraints/slice/func.sdc", "build/eco/src/constraints/slice/margins.sdc",
       "build/eco/src/constraints/slice/boundary.sdc", "build/eco/src/constraints/slice/north.sdc",
       "build/eco/src/constraints/slice/south.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/slice/shift.sdc", "build/eco/src/constraints/slice/margins.sdc",
       "build/eco/src/constraints/slice/boundary.sdc", "build/eco/src/constraints/slice/north.sdc",
       "build/eco/src/constraints/slice/south.sdc"]

# Ports: the specification's slice port budget, as for the frozen slice
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0
input_pct = [0, 60]
output_pct = [0, 60]

# Outputs and inputs that the design leaves constant or unread
# xmit_header[11] carries the ordering flag now and is no longer listed.
[[allow]]
what = "constant_output"
names = ["xmit_header[7]", "xmit_header[8]"]
reason = "the slice number field of the tag is filled in by the top's merge from the granted slice, so every slice drives it 0"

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
