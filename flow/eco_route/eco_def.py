#!/usr/bin/env python3
"""DEF text helpers of the ECO route.

  eco_def.py patches ECO_DEF CHANGED OUT
      Writes the RECT patches of every held net's regular wiring as absolute
      rectangles (net layer x1 y1 x2 y2), which the scratch session adds to
      the net's special wiring, and per held net the count of segments, vias
      and patches in its wiring (OUT.counts), to check the conversion.

  eco_def.py splice ECO_DEF ROUTED_DEF CHANGED OUT
      Copies the NETS entries of the changed nets from the scratch session's
      routed DEF into the patched design's DEF, and any via they use that is
      neither in the design's VIAS nor a LEF via.

  eco_def.py counts DEF_COUNTS DB_COUNTS
      Checks that the scratch session made as many special shapes of each
      held net as its DEF wiring has segments, vias and patches.

  eco_def.py blockers DRC_REPORT ROUTE_NETS HELD_COUNTS RIPPED
      Reads the router's final violations. Every held net that a violation
      pairs with a routed net is added to RIPPED, to be routed again in the
      next pass. A violation without a routed net is the held wiring's own
      and is only listed. Prints the violations and how many are new.

  eco_def.py compare A_DEF B_DEF [--skip NETS_FILE]
      Compares two DEFs: every NETS entry by name, text for text, and every
      other line (not with --nets-only). Nets in NETS_FILE are reported but
      not counted as differences.
"""

import re
import sys

KEYWORDS = {"NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "TAPER", "TAPERRULE",
            "STYLE", "MASK", "RECT", "VIRTUAL", "+", "(", ")", "*", ";"}


def read_def(path):
    """Return (head, nets, tail, order): the lines before NETS, the NETS
    entries by name (list of lines), the lines after END NETS, and the net
    names in file order."""
    head, tail, order = [], [], []
    nets = {}
    with open(path) as file:
        lines = file.read().split("\n")
    i = 0
    while not lines[i].startswith("NETS "):
        head.append(lines[i])
        i += 1
    head.append(lines[i])
    i += 1
    name = None
    while not lines[i].startswith("END NETS"):
        line = lines[i]
        if line.startswith("    - "):
            name = line.split()[1]
            order.append(name)
            nets[name] = []
        nets[name].append(line)
        i += 1
    tail = lines[i:]
    return head, nets, tail, order


def wiring(entry):
    """Yield the wiring statements of a NETS entry: lists of tokens from
    + ROUTED or NEW up to the next NEW or the end."""
    text = " ".join(entry)
    start = text.find("+ ROUTED")
    if start < 0:
        start = text.find("+ FIXED")
    if start < 0:
        return
    text = text[start:].rstrip().rstrip(";")
    for part in re.split(r"\bNEW\b", text):
        tokens = part.replace("+ ROUTED", "").replace("+ FIXED", "").split()
        if tokens:
            yield tokens


def parse_statement(tokens):
    """Return layer, points, vias and rects of one wiring statement.
    Points are (x, y) with '*' resolved against the previous point; rects
    are offsets (dx1, dy1, dx2, dy2) from the point before them."""
    layer = tokens[0]
    points, vias, rects = [], [], []
    i = 1
    last = None
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if rects and rects[-1] is None:
                rects[-1] = (tuple(int(v) for v in values), last)
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
            i = close + 1
        elif token == "RECT":
            rects.append(None)
            i += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif token in KEYWORDS:
            i += 1
        else:
            vias.append((token, last))
            i += 1
    return layer, points, vias, rects


def patches(eco_def, changed_file, out):
    _, nets, _, order = read_def(eco_def)
    changed = set(open(changed_file).read().split())
    count = 0
    with open(out, "w") as file, open(out + ".counts", "w") as counts:
        for name in order:
            if name in changed:
                continue
            segments = vias = rects = 0
            for tokens in wiring(nets[name]):
                layer, points, via_list, rect_list = parse_statement(tokens)
                segments += max(0, len(points) - 1)
                vias += len(via_list)
                for (dx1, dy1, dx2, dy2), (x, y) in rect_list:
                    file.write(f"{name} {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
                    rects += 1
                    count += 1
            if segments or vias or rects:
                counts.write(f"{name} {segments} {vias} {rects}\n")
    print(f"eco def: {count} patches of held nets in {out}")


def def_vias(head):
    """Return the VIAS section of a DEF as {name: lines}."""
    vias = {}
    inside = False
    name = None
    for line in head:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside:
            if line.strip().startswith("- "):
                name = line.split()[1]
                vias[name] = []
            if name:
                vias[name].append(line)
    return vias


def lef_vias():
    """Return the names of the vias that the LEFs of ECO_LEFS define, or
    the kit's tech LEF without it."""
    import os
    paths = os.environ.get("ECO_LEFS", "").split()
    if not paths:
        paths = [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")]
    names = set()
    for path in paths:
        names |= set(re.findall(r"^VIA (\S+)", open(path).read(), re.M))
    return names


def splice(eco_def, routed_def, changed_file, out):
    head, nets, tail, order = read_def(eco_def)
    routed_head, routed, _, _ = read_def(routed_def)
    changed = open(changed_file).read().split()
    known = set(def_vias(head)) | lef_vias()
    routed_vias = def_vias(routed_head)
    extra = {}
    for name in changed:
        if name not in nets or name not in routed:
            sys.exit(f"eco def: net {name} missing from a DEF")
        old = re.sub(r"\s+", " ", " ".join(nets[name])).strip().rstrip(";").strip()
        new = routed[name]
        header = re.sub(r"\s+", " ", " ".join(new)).split(" + ROUTED")[0].strip().rstrip(";").strip()
        if not old.startswith(header.split(" + ")[0]) or "+ ROUTED" not in " ".join(new):
            sys.exit(f"eco def: net {name} has other pins or no wiring after the route")
        for tokens in wiring(new):
            for via, _ in parse_statement(tokens)[2]:
                if via not in known:
                    if via not in routed_vias:
                        sys.exit(f"eco def: via {via} of net {name} is defined nowhere")
                    extra[via] = routed_vias[via]
        nets[name] = new
    if extra:
        start = next(i for i, line in enumerate(head) if line.startswith("VIAS "))
        count = int(head[start].split()[1]) + len(extra)
        head[start] = f"VIAS {count} ;"
        end = next(i for i, line in enumerate(head) if line.startswith("END VIAS"))
        head[end:end] = [line for lines in extra.values() for line in lines]
    with open(out, "w") as file:
        file.write("\n".join(head) + "\n")
        for name in order:
            file.write("\n".join(nets[name]) + "\n")
        file.write("\n".join(tail))
    print(f"eco def: {len(changed)} nets spliced into {out}, {len(extra)} vias added")


def compare(a_def, b_def, skip_file=None, nets_only=False):
    a_head, a_nets, a_tail, a_order = read_def(a_def)
    b_head, b_nets, b_tail, b_order = read_def(b_def)
    skip = set(open(skip_file).read().split()) if skip_file else set()
    differ = []
    if a_head != b_head and not nets_only:
        lines = [i for i, (x, y) in enumerate(zip(a_head, b_head)) if x != y]
        differ.append(f"header: {len(lines)} lines differ, lengths {len(a_head)} {len(b_head)}")
    if a_tail != b_tail and not nets_only:
        differ.append("lines after NETS differ")
    only_a = set(a_nets) - set(b_nets)
    only_b = set(b_nets) - set(a_nets)
    if only_a - skip or only_b - skip:
        differ.append(f"nets only in A: {sorted(only_a - skip)[:10]}, only in B: {sorted(only_b - skip)[:10]}")
    changed_nets = []
    held = 0
    for name in a_order:
        if name not in b_nets:
            continue
        if a_nets[name] != b_nets[name]:
            (changed_nets if name in skip else differ).append(name)
        elif name not in skip:
            held += 1
    print(f"eco def: {a_def} against {b_def}")
    print(f"eco def: {held} nets identical, {len(changed_nets)} skipped nets differ "
          f"({len(skip)} skipped), {len(differ)} differences")
    for item in differ[:20]:
        print(f"eco def: differs: {item}")
    return 1 if differ else 0


def counts(def_counts, db_counts):
    a = dict(line.split(None, 1) for line in open(def_counts))
    b = dict(line.split(None, 1) for line in open(db_counts))
    differ = [name for name in set(a) | set(b) if a.get(name) != b.get(name)]
    print(f"eco def: {len(a)} held nets in the DEF, {len(b)} made special, "
          f"{len(differ)} with other shape counts")
    for name in differ[:10]:
        print(f"eco def: {name}: DEF {a.get(name)} special {b.get(name)}")
    return 1 if differ else 0


def blockers(report, route_file, held_file, ripped_file):
    import os
    route = set(open(route_file).read().split())
    held = {line.split()[0] for line in open(held_file) if line.strip()}
    ripped = open(ripped_file).read().split() if os.path.exists(ripped_file) else []
    text = open(report).read() if os.path.exists(report) else ""
    found = []
    unresolved = 0
    foreign = 0
    violations = re.findall(r"violation type: (\S+)\s+srcs: (.*)\n\s+bbox = (.*)", text)
    for kind, srcs, box in violations:
        nets = [src[4:] for src in srcs.split() if src.startswith("net:")]
        routed = [net for net in nets if net in route]
        movable = [net for net in nets if net in held and net not in route]
        if not routed:
            print(f"eco def: held wiring's own violation {kind}: {srcs} at {box}")
            foreign += 1
            continue
        print(f"eco def: violation {kind}: {srcs} at {box}")
        if movable:
            found += [net for net in movable if net not in ripped and net not in found]
        else:
            unresolved += 1
    with open(ripped_file, "w") as file:
        file.write("\n".join(ripped + found) + "\n")
    print(f"eco def: {len(violations)} violations, {len(found)} held nets newly in the way, "
          f"{unresolved} violations without a held net to route again, "
          f"{foreign} without a routed net")
    return len(violations) - foreign, len(found)


if __name__ == "__main__":
    command, args = sys.argv[1], sys.argv[2:]
    if command == "patches":
        patches(*args)
    elif command == "splice":
        splice(*args)
    elif command == "blockers":
        total, new = blockers(*args)
        sys.exit(0 if total == 0 else (2 if new else 3))
    elif command == "counts":
        sys.exit(counts(*args))
    elif command == "compare":
        skip = None
        nets_only = "--nets-only" in args
        args = [arg for arg in args if arg != "--nets-only"]
        if "--skip" in args:
            skip = args[args.index("--skip") + 1]
            args = args[:args.index("--skip")]
        sys.exit(compare(*args, skip, nets_only))
