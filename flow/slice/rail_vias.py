# Slice rail end vias

import sys

import odb

# Rails along the memory halos
# The memory grids' halo of 2 um puts the core grid's cut on the last rail
# beside a memory at three edges (y = 35.1, 123.12 and 173.34 um), so the
# core M5 straps end one rail short of it, and the rail's nearest via can
# be 21.9 um away. The row under the west line memory dropped 11.5 mV on
# VSS there (signoff-slice-4). Each strap that ends within a micron of such
# a rail is carried on to it, with a copy of the via stack on its last
# rail, where no signal wire comes near. A grid cut 1.8 um from the
# memories connected every rail, but the placement that followed it left
# global routing with overflows under the west address memories
# (slice-route-6), so the grid of the routed slice stays and is patched.
GAP_LIMIT_UM = 8.0
REACH_UM = 1.0
CLEARANCE_UM = 0.05
STACK_LAYERS = ("M2", "M3", "M4", "M5")

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
db = odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def via_of(box):
    via = box.getTechVia()
    return via if via is not None else box.getBlockVia()


def via_layers(via):
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def overlaps(a, b, margin=0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


# Collect the signal wiring near the supply stacks
print("rail vias: reading signal wires")
signal = {layer: [] for layer in STACK_LAYERS}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = via_layers(via)
            else:
                layers = (shape.getTechLayer().getName(),)
            for layer in layers:
                if layer in signal:
                    signal[layer].append(box)


# Collect the cells with their own M2 shapes
# The placer keeps such cells (the flops) clear of supply shapes on M2 other
# than the rails, and sign-off's placement check fails a cell that lies
# under one.
def own_m2(master):
    shapes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            shapes += list(mpin.getGeometry())
    return any(shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M2" for shape in shapes)


m2_masters = {master.getName() for lib in db.getLibs() for master in lib.getMasters() if own_m2(master)}
for inst in block.getInsts():
    if inst.getMaster().getName() in m2_masters:
        box = inst.getBBox()
        signal["M2"].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
print(f"rail vias: {len(m2_masters)} cell types with M2 shapes of their own")


def blocked(layer, box):
    margin = int(CLEARANCE_UM * dbu)
    return any(overlaps(box, other, margin) for other in signal.get(layer, ()))


# Find the rails far from a via, and the straps that end just short of them
added = 0
skipped = 0
far = 0
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    rails, straps, stacks = [], [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                stacks.append(box)
            elif box.getTechLayer().getName() == "M2" and box.getDY() < 40:
                rails.append(box)
            elif box.getTechLayer().getName() == "M5" and box.getWireShapeType() == "STRIPE":
                straps.append(box)
    rail_vias = {}
    for box in stacks:
        if via_layers(via_of(box))[0] == "M2":
            x, y = box.getViaXY()
            rail_vias.setdefault(y, []).append(x)

    for rail in rails:
        y = (rail.yMin() + rail.yMax()) // 2
        xs = sorted(x for x in rail_vias.get(y, []) if rail.xMin() <= x <= rail.xMax())
        gaps = [xs[0] - rail.xMin(), rail.xMax() - xs[-1]] if xs else [rail.xMax() - rail.xMin()]
        gaps += [(b - a) / 2 for a, b in zip(xs, xs[1:])]
        if max(gaps) <= GAP_LIMIT_UM * dbu:
            continue
        far += 1
        print(f"rail vias: {name} rail at y = {y / dbu} um, x = {rail.xMin() / dbu} to {rail.xMax() / dbu} um, "
              f"farthest {max(gaps) / dbu:.2f} um from a via")

        for strap in straps:
            middle = (strap.xMin() + strap.xMax()) // 2
            if not rail.xMin() <= middle <= rail.xMax():
                continue
            if 0 < y - strap.yMax() <= REACH_UM * dbu:
                end = strap.yMax()
            elif 0 < strap.yMin() - y <= REACH_UM * dbu:
                end = strap.yMin()
            else:
                continue

            # Copy the stack on the strap's last rail
            last = min((abs(level - end), level) for level in rail_vias
                       if any(strap.xMin() <= x <= strap.xMax() for x in rail_vias[level]))[1]
            shift = y - last
            copies = [box for box in stacks
                      if strap.xMin() - 20 <= box.getViaXY()[0] <= strap.xMax() + 20
                      and abs(box.getViaXY()[1] - last) <= 30]
            fills = [box for swire in net.getSWires() for box in swire.getWires()
                     if not box.isVia() and box.getTechLayer().getName() in ("M3", "M4")
                     and overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                  (strap.xMin(), last - 30, strap.xMax(), last + 30))]
            if end == strap.yMax():
                extension = (strap.xMin(), strap.yMax(), strap.xMax(), strap.yMax() + shift)
            else:
                extension = (strap.xMin(), strap.yMin() + shift, strap.xMax(), strap.yMin())

            # Keep clear of every signal wire
            pieces = [("M5", extension)]
            pieces += [(box.getTechLayer().getName(),
                        (box.xMin(), box.yMin() + shift, box.xMax(), box.yMax() + shift)) for box in fills]
            for box in copies:
                for layer in via_layers(via_of(box)):
                    pieces.append((layer, (box.xMin(), box.yMin() + shift, box.xMax(), box.yMax() + shift)))
            if not copies or any(blocked(layer, box) for layer, box in pieces):
                skipped += 1
                print(f"rail vias:   strap at x = {middle / dbu} um left alone, signal wiring in the way")
                continue

            # Add the strap extension and the stack
            swire = odb.dbSWire_create(net, "ROUTED")
            odb.dbSBox_create(swire, strap.getTechLayer(), *extension, "STRIPE")
            for box in fills:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin() + shift,
                                  box.xMax(), box.yMax() + shift, box.getWireShapeType())
            for box in copies:
                x, level = box.getViaXY()
                odb.dbSBox_create(swire, via_of(box), x, level + shift, "NONE")
            added += 1
            print(f"rail vias:   strap at x = {middle / dbu} um carried to the rail with {len(copies)} vias")

print(f"rail vias: {far} rails far from a via, {added} straps carried to them, {skipped} left alone")


# Join what is still far from a via to the next rail of its net
# A one-track M3 jumper with a single-cut via to M2 at each end ties the
# rail to the rail of the same net two rows away, whose straps reach it,
# on an M3 track that is free over both rows and away from cells with M2
# shapes of their own.
JUMPER_SPACING_UM = 3.0
M3_SPACING = 18
M3_END_SPACING = 50
supply_m3 = []
for name in ("VDD", "VSS"):
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M3":
                supply_m3.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            elif box.isVia() and "M3" in via_layers(via_of(box)):
                supply_m3.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
jumpers = 0
m3 = db.getTech().findLayer("M3")
via = db.getTech().findVia("VIA23")
via_m2 = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in via.getBoxes()
          if b.getTechLayer() is not None and b.getTechLayer().getName() == "M2"][0]
via_m3 = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in via.getBoxes()
          if b.getTechLayer() is not None and b.getTechLayer().getName() == "M3"][0]
tracks = sorted(block.findTrackGrid(m3).getGridX())


def clear_m2(end):
    # The via's M2 lies within the rail's own height, so only its ends need room
    grown = (end[0] - M3_END_SPACING, end[1], end[2] + M3_END_SPACING, end[3])
    return not any(overlaps(grown, box) for box in signal["M2"])


def clear_m3(bar):
    grown = (bar[0] - M3_SPACING, bar[1] - M3_END_SPACING, bar[2] + M3_SPACING, bar[3] + M3_END_SPACING)
    return not any(overlaps(grown, box) for box in signal["M3"] + supply_m3)


for name in ("VDD", "VSS"):
    net = block.findNet(name)
    rails, feeds = [], {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() and via_layers(via_of(box))[0] == "M2":
                x, y = box.getViaXY()
                feeds.setdefault(y, []).append(x)
            elif not box.isVia() and box.getTechLayer().getName() == "M2" and box.getDY() < 40:
                rails.append(box)
    pitch = min(abs(a.yMin() - b.yMin()) for a in rails for b in rails if a.yMin() != b.yMin())
    for rail in rails:
        y = (rail.yMin() + rail.yMax()) // 2
        xs = sorted(x for x in feeds.get(y, []) if rail.xMin() <= x <= rail.xMax())
        worst = max([xs[0] - rail.xMin(), rail.xMax() - xs[-1]] + [(b - a) / 2 for a, b in zip(xs, xs[1:])]) if xs else rail.xMax() - rail.xMin()
        if worst <= GAP_LIMIT_UM * dbu:
            continue
        for other in (y - pitch, y + pitch):
            segments = [box for box in rails if (box.yMin() + box.yMax()) // 2 == other
                        and any(box.xMin() <= feed <= box.xMax() for feed in feeds.get(other, []))]
            if not segments:
                continue
            placed = []
            for x in tracks:
                if not rail.xMin() + 100 <= x <= rail.xMax() - 100:
                    continue
                if any(abs(x - feed) < JUMPER_SPACING_UM * dbu for feed in xs + placed):
                    continue
                if not any(box.xMin() <= x + via_m2[0] and x + via_m2[2] <= box.xMax() for box in segments):
                    continue
                low, high = min(y, other), max(y, other)
                bar = (x + via_m3[0], low + via_m3[1], x + via_m3[2], high + via_m3[3])
                ends = [(x + via_m2[0], level + via_m2[1], x + via_m2[2], level + via_m2[3]) for level in (y, other)]
                if not clear_m3(bar) or any(not clear_m2(end) for end in ends):
                    continue
                swire = odb.dbSWire_create(net, "ROUTED")
                odb.dbSBox_create(swire, m3, *bar, "STRIPE")
                for level in (y, other):
                    odb.dbSBox_create(swire, via, x, level, "NONE")
                supply_m3.append(bar)
                placed.append(x)
                jumpers += 1
            if placed:
                print(f"rail vias: {name} rail at y = {y / dbu} um joined to y = {other / dbu} um by "
                      f"{len(placed)} jumpers at x = {', '.join(f'{p / dbu:.2f}' for p in placed)} um")
                xs = sorted(xs + placed)
print(f"rail vias: {jumpers} jumpers")
if far > 0 and added + jumpers == 0:
    sys.exit("rail vias: no rail was joined to the grid")
odb.write_db(db, target)
