#!/usr/bin/env python3
"""Slice floorplan generator"""

import argparse
import io
import os
import re
import sys
from pathlib import Path

# Outline, a whole number of sites and rows
# The core starts at 54% utilization. The first synthesis gave 4215 um2 of
# cells, the scan twins add 467 um2 and the memories take 3442 um2, so the
# core needs about 15000 um2. It keeps the planned 72:165 aspect, which gives
# a core of 81.0 x 185.49 um and a die 2.16 um larger each way.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
DIE_WIDTH = 1540 * SITE_WIDTH
DIE_HEIGHT = 695 * ROW_HEIGHT
CORE_MARGIN = 4 * ROW_HEIGHT

# Memory placement grid: a macro's M4 pins land on M4 tracks when its
# origin is a multiple of the track pitch.
M4_PITCH = 0.048
MACRO_GAP = 2.0

# The compare channel between address ways 0 and 1 drains south past the
# byte enable memory's corner. With a 2 um gap there, the memories' own M5
# straps left global routing 26 overflows at that corner.
BYTE_ENABLE_GAP = 6.0

# The band under the line data memories holds the transmit staging queue,
# and each pair of address memories faces a channel of compare logic.
SOUTH_BAND = 36.0
ADDRESS_CHANNEL = 12.0

# Pins on M5 tracks, at least two tracks apart, clear of the corners
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_LAYER = "M5"
PIN_DEPTH = 0.288
PIN_MIN_TRACKS = 2
CORNER_ROOM = 1.0

# Edge of every port, by name prefix, and the order along each edge
NORTH = ["wr_*", "rsp_*", "wake_*", "snp_*", "release_*", "retry_*", "snp_result_*", "answer_error"]
SOUTH = ["xmit_*", "core_clk", "rst_n", "scan_*", "test_mode"]

# West to east, as the top's buses run: low data half over the west memory,
# control in the middle, high data half over the east memory.
NORTH_ORDER = [
    ("wr_data", range(0, 128)),
    ("wr_byte_enable", None),
    ("wr_valid", None), ("wr_last", None), ("wr_way", None), ("wr_set", None),
    ("wr_source", None), ("wr_address", None),
    ("snp_valid", None), ("snp_entry", None), ("snp_set", None), ("snp_address", None),
    ("snp_result_valid", None), ("snp_result_entry", None), ("snp_result_hit", None),
    ("rsp_valid", None), ("rsp_retry", None), ("rsp_way", None), ("rsp_set", None),
    ("wake_valid", None), ("wake_way", None), ("wake_set", None), ("wake_generation", None),
    ("release_valid", None), ("release_way", None), ("release_set", None), ("release_source", None),
    ("retry_valid", None), ("retry_way", None), ("retry_set", None), ("retry_attempt", None),
    ("retry_generation", None), ("answer_error", None),
    ("wr_data", range(128, 256)),
]
SOUTH_ORDER = [
    ("xmit_data", range(0, 128)),
    ("xmit_byte_enable", None),
    ("xmit_valid", None), ("xmit_request", None), ("xmit_grant", None),
    ("scan_in", None), ("rst_n", None), ("core_clk", None), ("test_mode", None),
    ("scan_enable", None), ("scan_out", None),
    ("xmit_header", None),
    ("xmit_data", range(128, 256)),
]


def save(path, text):
    """Write a file only when its text changes, so that make keeps later stages."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def snap(value, grid, up=False):
    steps = value / grid
    steps = int(steps + 0.999999) if up else int(steps + 1e-6)
    return round(steps * grid, 3)


def read_ports(netlist):
    """Port names and bit ranges from the synthesized netlist's declarations."""
    text = Path(netlist).read_text()
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        bits = list(range(int(lsb), int(msb) + 1)) if msb else None
        ports[name] = (direction, bits)
    if not ports:
        sys.exit(f"floorplan: no ports found in {netlist}")
    return ports


def read_macro_size(lef):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text())
    if not match:
        sys.exit(f"floorplan: no SIZE in {lef}")
    return float(match.group(1)), float(match.group(2))


def read_cell_area(stat):
    """Standard cell area and flop count from the synthesis statistics, memories left out."""
    area, flops = 0.0, 0
    for count, cell_area, name in re.findall(r"^\s+(\d+)\s+([\d.eE+]+)\s+(\w+_ASAP7_75t_\w+)\s*$", Path(stat).read_text(), re.M):
        area += float(cell_area)
        if name.startswith("DFFHQN"):
            flops += int(count)
    if not area:
        sys.exit(f"floorplan: no cell areas in {stat}")
    return area, flops


# The pin plan frozen at RTL freeze keeps its pins clear of M5 strap pairs
# every 5.4 um. The core grid's straps over the logic stand on every other
# one of those places, so the frozen pins stay clear of them too.
PIN_PLAN_STRAPS = {"width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 0.3}


def read_m5_straps(pdn):
    """Offset, pitch, width and spacing of the core grid's M5 strap pairs in the grid script."""
    for line in Path(pdn).read_text().splitlines():
        if line.startswith("add_pdn_stripe") and "-grid core" in line and "-layer M5" in line:
            values = dict(re.findall(r"-(width|spacing|pitch|offset)\s+([\d.]+)", line))
            return {key: float(value) for key, value in values.items()}
    sys.exit(f"floorplan: no M5 straps in {pdn}")


def check_straps(straps):
    """The core grid's straps must stand where the pin plan left room for them."""
    plan = PIN_PLAN_STRAPS
    steps = straps["pitch"] / plan["pitch"]
    if (abs(straps["width"] - plan["width"]) > 1e-6 or abs(straps["spacing"] - plan["spacing"]) > 1e-6
            or abs(straps["offset"] - plan["offset"]) > 1e-6 or abs(steps - round(steps)) > 1e-6 or round(steps) < 1):
        sys.exit(f"floorplan: the M5 straps {straps} do not stand on the pin plan's strap places {plan}")


def pin_bits(ports, order, edge_patterns):
    """Expand the edge's ordered buses into pin names, and check every port has an edge."""
    names = []
    placed = set()
    for bus, bits in order:
        if bus not in ports:
            sys.exit(f"floorplan: port {bus} of the pin order is not in the netlist")
        direction, all_bits = ports[bus]
        if all_bits is None:
            names.append(bus)
        else:
            chosen = all_bits if bits is None else [bit for bit in all_bits if bit in bits]
            names += [f"{bus}[{bit}]" for bit in chosen]
        placed.add(bus)
    for bus in ports:
        if any(re.fullmatch(pattern.replace("*", ".*"), bus) for pattern in edge_patterns) and bus not in placed:
            sys.exit(f"floorplan: port {bus} belongs on this edge but has no place in its order")
    return names


def free_tracks(core_left, straps):
    """M5 track positions on the die edge that no strap pair covers.

    pdngen centres the first strap of each pair on the core edge plus the offset.
    """
    pair = 2 * straps["width"] + straps["spacing"]
    keep_out = M5_PITCH + 0.024
    tracks = []
    track = M5_OFFSET
    while track <= DIE_WIDTH - CORNER_ROOM:
        if track >= CORNER_ROOM:
            start = core_left + straps["offset"] - straps["width"] / 2
            phase = (track - start) % straps["pitch"]
            clear = pair + keep_out <= phase <= straps["pitch"] - keep_out
            if clear:
                tracks.append(round(track, 3))
        track += M5_PITCH
    return tracks


def spread(names, tracks):
    """Even spacing over the free tracks, keeping the minimum pitch."""
    if len(names) > len(tracks) // PIN_MIN_TRACKS:
        sys.exit(f"floorplan: {len(names)} pins do not fit on {len(tracks)} free tracks")
    step = (len(tracks) - 1) / max(len(names) - 1, 1)
    chosen = [tracks[round(index * step)] for index in range(len(names))]
    for left, right in zip(chosen, chosen[1:]):
        if right - left < PIN_MIN_TRACKS * M5_PITCH - 1e-6:
            sys.exit("floorplan: pins closer than the minimum pitch")
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Write the slice floorplan scripts.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the port list")
    parser.add_argument("--stat", required=True, help="synthesis statistics, for the cell area")
    parser.add_argument("--pdn", required=True, help="power grid script, for the M5 straps")
    parser.add_argument("--out", required=True, help="folder for area.mk, macros.tcl and pins.tcl")
    args = parser.parse_args()

    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Size the die and core
    core = (CORE_MARGIN, CORE_MARGIN, round(DIE_WIDTH - CORE_MARGIN, 3), round(DIE_HEIGHT - CORE_MARGIN, 3))
    line_width, line_height = read_macro_size(kit / "fakeram_256x128.lef")
    byte_width, byte_height = read_macro_size(kit / "fakeram7_128x64.lef")
    address_width, address_height = read_macro_size(kit / "fakeram_32x46.lef")

    # Set the address memories in a row at the north edge, the byte enable
    # memory below them, and the line data memories above the staging band
    # Their pins are all on the west side in R0. The two outer address
    # memories and the byte enable memory face inward from the die edges,
    # and the two inner address memories face them across a compare channel.
    west = core[0]
    east_line = round(core[2] - line_width, 3)
    address = snap(core[3] - address_height, M4_PITCH)
    address_x = [west, round(west + address_width + ADDRESS_CHANNEL, 3),
                 round(core[2] - 2 * address_width - ADDRESS_CHANNEL, 3), round(core[2] - address_width, 3)]
    byte_enable = snap(address - BYTE_ENABLE_GAP - byte_height, M4_PITCH)
    line = snap(core[1] + SOUTH_BAND, M4_PITCH, up=True)
    if line + line_height + MACRO_GAP > byte_enable:
        sys.exit("floorplan: the line data memories reach the byte enable memory")
    memories = [
        ("line data, low half", "fakeram_256x128", "*low*", west, line, "MY"),
        ("line data, high half", "fakeram_256x128", "*high*", east_line, line, "R0"),
        ("byte enables", "fakeram7_128x64", "*", west, byte_enable, "MY"),
        ("address way 0", "fakeram_32x46", 0, address_x[0], address, "MY"),
        ("address way 1", "fakeram_32x46", 1, address_x[1], address, "R0"),
        ("address way 2", "fakeram_32x46", 2, address_x[2], address, "MY"),
        ("address way 3", "fakeram_32x46", 3, address_x[3], address, "R0"),
    ]
    sizes = {"fakeram_256x128": (line_width, line_height), "fakeram7_128x64": (byte_width, byte_height),
             "fakeram_32x46": (address_width, address_height)}

    # Report the starting utilization
    # Each DFFHQNx1 grows by 0.0729 um2 when the flow swaps it for SDFHx1.
    cell_area, flops = read_cell_area(args.stat)
    scan_area = flops * 0.0729
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in memories)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + scan_area + macro_area) / core_area
    print(f"floorplan: die {DIE_WIDTH:.3f} x {DIE_HEIGHT:.3f} um, core {core_area:.0f} um2")
    print(f"floorplan: cells {cell_area:.0f} um2, scan twins {scan_area:.0f} um2 more, memories {macro_area:.0f} um2")
    print(f"floorplan: utilization {100 * utilization:.1f}% with scan, {100 * (cell_area + macro_area) / core_area:.1f}% as synthesized")

    # Reserve the spare cell area beside way 1's address memory, toward the middle
    spare_left = address_x[1] + address_width + MACRO_GAP + 1.0
    spare = (round(spare_left, 3), round(address + 1.0, 3), round(spare_left + 6.0, 3), round(address + 4.0, 3))

    # Write the die, core and spare area for make
    area = io.StringIO()
    area.write("# Slice die, core and spare area\n")
    area.write("# Generated by flow/slice/floorplan.py\n\n")
    area.write(f"export DIE_AREA = 0 0 {DIE_WIDTH:.3f} {DIE_HEIGHT:.3f}\n")
    area.write(f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")
    area.write(f"export SPARE_CELLS_AREA = {spare[0]} {spare[1]} {spare[2]} {spare[3]}\n")
    save(out / "area.mk", area.getvalue())

    # Write the memory placement and keep-outs
    tcl = io.StringIO()
    tcl.write("# Slice memory placement\n")
    tcl.write("# Generated by flow/slice/floorplan.py\n\n")
    tcl.write("set block [ord::get_db_block]\n\n")
    tcl.write("# Find the memories of one master, in name order\n")
    tcl.write("proc memories {block master} {\n")
    tcl.write("  set names {}\n")
    tcl.write("  foreach inst [$block getInsts] {\n")
    tcl.write("    if {[[$inst getMaster] getName] eq $master} {\n")
    tcl.write("      lappend names [$inst getName]\n")
    tcl.write("    }\n")
    tcl.write("  }\n")
    tcl.write("  return [lsort -dictionary $names]\n")
    tcl.write("}\n\n")
    tcl.write("# Pick one memory by its place in the name order or by pattern\n")
    tcl.write("proc memory {block master choice} {\n")
    tcl.write("  set names [memories $block $master]\n")
    tcl.write("  if {[string is integer $choice]} {\n")
    tcl.write("    set found [lindex $names $choice]\n")
    tcl.write("  } else {\n")
    tcl.write("    set found [lsearch -all -inline -glob $names $choice]\n")
    tcl.write("  }\n")
    tcl.write("  if {[llength $found] != 1} {\n")
    tcl.write("    error \"floorplan: expected one $master for $choice, found [llength $found]\"\n")
    tcl.write("  }\n")
    tcl.write("  return $found\n")
    tcl.write("}\n")
    for label, master, choice, x, y, orientation in memories:
        tcl.write(f"\n# Place {label}\n")
        tcl.write(f"place_macro -macro_name [memory $block {master} \"{choice}\"] "
                  f"-location {{{x} {y}}} -orientation {orientation}\n")

    tcl.write("\n# Reserve the spare cell area until the spares are placed\n")
    tcl.write(f"create_blockage -region {{{spare[0]} {spare[1]} {spare[2]} {spare[3]}}}\n")
    save(out / "macros.tcl", tcl.getvalue())

    # Place the pins by edge and bus order
    ports = read_ports(args.netlist)
    check_straps(read_m5_straps(args.pdn))
    tracks = free_tracks(core[0], PIN_PLAN_STRAPS)
    edges = [("north", NORTH, NORTH_ORDER, DIE_HEIGHT - PIN_DEPTH / 2),
             ("south", SOUTH, SOUTH_ORDER, PIN_DEPTH / 2)]
    tcl = io.StringIO()
    tcl.write("# Slice pin placement\n")
    tcl.write("# Generated by flow/slice/floorplan.py\n")
    placed = 0
    for edge, patterns, order, y in edges:
        names = pin_bits(ports, order, patterns)
        positions = spread(names, tracks)
        tcl.write(f"\n# Place the {edge} edge, west to east\n")
        for name, x in zip(names, positions):
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{0.024 {PIN_DEPTH}}}\n")
        print(f"floorplan: {len(names)} pins on the {edge} edge, {positions[0]:.3f} to {positions[-1]:.3f} um")
        placed += len(names)
    total = sum(1 if bits is None else len(bits) for _, bits in ports.values())
    if placed != total:
        sys.exit(f"floorplan: placed {placed} of {total} pins")
    save(out / "pins.tcl", tcl.getvalue())

    print(f"floorplan: wrote {out}/area.mk, macros.tcl and pins.tcl")


if __name__ == "__main__":
    main()
