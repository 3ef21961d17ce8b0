#!/usr/bin/env python3
"""Functional patch of the closed slice from two syntheses."""

import argparse
import collections
import fnmatch
import glob
import gzip
import os
import random
import re
import subprocess
import sys

# Patterns per signal in the simulation
# Some changed functions are true on about one pattern in 2,000 (one tag of
# 128, sent with its flag), so every signal carries 65,536 patterns. A
# function is matched by its patterns only where it is 1 and 0 on at least
# RELIABLE of them: two functions that differ by one more input of a rare
# term agree on a few patterns by chance.
WIDTH = 1 << 16
RELIABLE = 64
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
FLOP = re.compile(r"^(DFFHQN|SDFH)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")


def say(message):
    print(f"order_patch: {message}", flush=True)


def footprint(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def function_kind(master):
    """Name a cell's function without its drive: NAND2x1 and NAND2x2 are both NAND2."""
    return re.sub(r"x\d+\w*$", "", footprint(master))


def clean(name):
    return name.replace("\\", "")


def register_key(name):
    """Name a register without the cell type that synthesis appends."""
    return re.sub(r"\$_\w+_$", "", clean(name))


# Liberty functions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = footprint(match.group(1))
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and match.group(1) not in ("IQ", "IQN"):
                    functions[cell][pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        for pin, text in pins.items():
            args = sorted(set(re.findall(r"\b[A-Z][A-Z0-9]*\b", text)))
            body = text.replace("!", "~").replace("*", "&").replace("+", "|")
            compiled[(cell, pin)] = (args, eval(f"lambda {','.join(args)}: {body}"), text)
    return compiled


# Netlists
class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.port_nets = {}
        self.cells = {}
        self.original = {}

    def finish(self, functions):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            kind = footprint(master)
            for pin, net in pins.items():
                if (kind, pin) in functions or (SEQUENTIAL.match(kind) and pin in ("QN", "GCLK")) \
                        or (self.is_macro(name) and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items()
                          if FLOP.match(master)}

    def is_macro(self, name):
        return self.cells[name][0].startswith("fakeram")


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        direction, _, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        for bit in bits:
            (netlist.inputs if direction == "input" else netlist.outputs).append(bit)
            netlist.port_nets[bit] = bit
    if re.search(r"^\s*assign\s", body, re.M):
        raise RuntimeError(f"{path} has assign statements, which this reader does not take")
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in cell.finditer(body):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
            port, value = pin.group(1), pin.group(2).strip()
            if value.startswith("{"):
                items = [clean(item.strip()) for item in re.findall(r"\\\S+\s|[^\s,{}]+", value)]
                for index, item in enumerate(reversed(items)):
                    pins[f"{port}[{index}]"] = item
            elif value:
                pins[port] = clean(value)
        netlist.cells[clean(name.strip())] = (master, pins)
    return netlist


def read_database(path):
    """Read the database's netlist as order_eco.tcl dumps it."""
    netlist = Netlist()
    for line in open(path):
        fields = line.split()
        if fields[0] == "port":
            name = clean(fields[1])
            (netlist.inputs if fields[2] == "INPUT" else netlist.outputs).append(name)
            netlist.port_nets[name] = clean(fields[3])
            netlist.original[clean(fields[3])] = fields[3]
        elif fields[0] == "inst":
            pins = {}
            for index in range(3, len(fields), 2):
                pins[fields[index]] = clean(fields[index + 1])
                netlist.original[clean(fields[index + 1])] = fields[index + 1]
            netlist.cells[clean(fields[1])] = (fields[2], pins)
            netlist.original[clean(fields[1])] = fields[1]
    return netlist


# Simulation over random patterns shared by name
def pattern(key, seed="order"):
    return random.Random(f"{seed}:{key}").getrandbits(WIDTH)


class Simulation:
    def __init__(self, netlist, functions, alias=None, held=("scan_enable",), seed="order"):
        self.netlist = netlist
        self.functions = functions
        self.alias = alias or {}
        self.seed = seed
        self.values = {}
        for port in netlist.inputs:
            net = netlist.port_nets[port]
            self.values[net] = 0 if port in held else pattern("port:" + port, seed)

    def state(self, register):
        key = register_key(register)
        return pattern("register:" + self.alias.get(key, key), self.seed)

    def leaf(self, net):
        name, pin = self.netlist.driver[net]
        if pin == "QN":
            return ~self.state(name) & MASK
        return pattern(f"macro:{name}/{pin}", self.seed)

    def value(self, net, override=None):
        values = self.values if override is None else override
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top in self.values and override is not None:
                values[top] = self.values[top]
                stack.pop()
                continue
            if top not in self.netlist.driver:
                raise KeyError(f"net {top} has no driver")
            name, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            if pin in ("QN", "GCLK") or self.netlist.is_macro(name):
                values[top] = self.leaf(top)
                stack.pop()
                continue
            args, function, _ = self.functions[(footprint(master), pin)]
            missing = [pins[arg] for arg in args if pins[arg] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = function(*[values[pins[arg]] for arg in args]) & MASK
            stack.pop()
        return values[net]

    def gate(self, register):
        """Return the clock gate of a register, through any clock buffers."""
        net = self.netlist.cells[register][1]["CLK"]
        inverted = False
        while net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            if pin == "GCLK":
                return name
            if not re.match(r"(BUF|INV|CKINV)", footprint(master)):
                raise RuntimeError(f"clock of {register} passes {name} ({master})")
            inverted ^= "INV" in master
            net = pins["A"]
        if inverted:
            raise RuntimeError(f"clock of {register} is inverted")
        return None

    def enable(self, register, override=None):
        gate = self.gate(register)
        if gate is None:
            return MASK
        pins = self.netlist.cells[gate][1]
        return (self.value(pins["ENA"], override) | self.value(pins["SE"], override)) & MASK

    def next_state(self, register, override=None):
        data = self.value(self.netlist.cells[register][1]["D"], override)
        enable = self.enable(register, override)
        return ((enable & data) | (~enable & self.state(register))) & MASK


def self_state(simulation, register, token):
    """Next state with the register's own output set to a shared token."""
    qn = simulation.netlist.cells[register][1]["QN"]
    override = {qn: ~token & MASK}
    data = simulation.value(simulation.netlist.cells[register][1]["D"], override)
    enable = simulation.enable(register, override)
    return ((enable & data) | (~enable & token)) & MASK


def varies(value):
    ones = bin(value).count("1")
    return RELIABLE <= ones <= WIDTH - RELIABLE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the frozen slice's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched slice's synthesized netlist")
    parser.add_argument("--database", required=True, help="netlist dump of the closed database")
    parser.add_argument("--out", required=True, help="patch to write")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports that the layout adds or rewires, such as scan (patterns)")
    args = parser.parse_args()

    # Read the cell functions and the three netlists
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_LVT_SS_nldm_*.lib*")))
    libraries = [path for path in libraries if "SEQ" not in path and "DFFHQN" not in path]
    if not libraries:
        raise RuntimeError(f"no LVT libraries in {kit}")
    functions = read_functions(libraries)
    frozen = read_verilog(args.frozen)
    patched = read_verilog(args.patched)
    database = read_database(args.database)
    for netlist in (frozen, patched, database):
        netlist.finish(functions)
    say(f"{len(frozen.cells)} cells frozen, {len(patched.cells)} patched, {len(database.cells)} in the database")
    if set(frozen.inputs) != set(patched.inputs) or set(frozen.outputs) != set(patched.outputs):
        raise RuntimeError("the two syntheses have different ports")

    # Match registers by name, then the renamed ones by their next state
    # Synthesis keeps one of two equal registers and may keep the other name
    # in the other run, so a register that only one run has is matched to
    # one of the other run's by its next state with its own output shared.
    missing = sorted(set(frozen.registers) - set(database.registers))
    if missing:
        raise RuntimeError(f"registers of the frozen netlist missing in the database: {missing[:5]}")
    only_patched = sorted(set(patched.registers) - set(frozen.registers))
    only_frozen = sorted(set(frozen.registers) - set(patched.registers))
    frozen_simulation = Simulation(frozen, functions)
    token = pattern("self")
    by_state = collections.defaultdict(list)
    for key in only_frozen:
        by_state[self_state(frozen_simulation, frozen.registers[key], token)].append(key)
    alias = {}
    patched_simulation = Simulation(patched, functions)
    for key in only_patched:
        matches = by_state.get(self_state(patched_simulation, patched.registers[key], token), [])
        if len(matches) == 1:
            alias[key] = matches[0]
    added = [key for key in only_patched if key not in alias]
    say(f"{len(alias)} registers renamed by synthesis: "
        + ", ".join(f"{key} is {value}" for key, value in sorted(alias.items())))
    say(f"{len(added)} registers added: {', '.join(added)}")
    dropped = [key for key in only_frozen if key not in alias.values()]
    if dropped:
        raise RuntimeError(f"registers of the frozen netlist that the patched one drops: {dropped}")

    # Simulate the patched netlist and the database on the same patterns
    patched_simulation = Simulation(patched, functions, alias)
    database_simulation = Simulation(database, functions)

    # Find the changed roots: registers, output ports and macro inputs
    # A gated register is compared on its data only where its gate is open,
    # and its gate must be unchanged.
    roots = []
    for key, name in sorted(patched.registers.items()):
        if key in added:
            continue
        target = database.registers[alias.get(key, key)]
        if patched_simulation.next_state(name) == database_simulation.next_state(target):
            continue
        care = database_simulation.enable(target)
        if patched_simulation.enable(name) != care:
            raise RuntimeError(f"the clock gate of {key} changed, which the patch cannot follow")
        roots.append(("register", key, target, patched.cells[name][1]["D"],
                      database.cells[target][1]["D"], care))
    for port in patched.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if patched_simulation.value(patched.port_nets[port]) != database_simulation.value(database.port_nets[port]):
            roots.append(("port", port, port, patched.port_nets[port], database.port_nets[port], MASK))
    for name, (master, pins) in sorted(patched.cells.items()):
        if not patched.is_macro(name):
            continue
        for pin, net in sorted(pins.items()):
            if pin.startswith("rd_out") or pin == "clk":
                continue
            target = database.cells[name][1][pin]
            if patched_simulation.value(net) != database_simulation.value(target):
                roots.append(("macro", f"{name}/{pin}", name, net, target, MASK))
    counts = collections.Counter(re.sub(r"\[\d+\]", "[]", root[1]) for root in roots)
    say(f"{len(roots)} changed roots: " + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))

    # Index the database's functions, to reuse what already exists
    # Of nets with one function the one with a driver other than a buffer
    # and the fewest loads is taken.
    existing = {}
    for net, (name, pin) in database.driver.items():
        master = database.cells[name][0]
        if pin == "GCLK" or footprint(master).startswith("TIE"):
            continue
        try:
            value = database_simulation.value(net)
        except KeyError:
            continue
        if not varies(value):
            continue
        rank = (footprint(master).startswith("BUF"), len(database.loads[net]), net)
        if value not in existing or rank < existing[value][0]:
            existing[value] = (rank, net)
    existing = {value: net for value, (rank, net) in existing.items()}
    say(f"{len(existing)} distinct functions in the database")

    # Map the patched netlist's leaves to the database
    # Input ports are taken behind their port buffers.
    def leaf_net(net):
        if net in patched.inputs:
            database_net = database.port_nets[net]
            loads = database.loads.get(database_net, [])
            if len(loads) == 1 and footprint(database.cells[loads[0][0]][0]).startswith("BUF"):
                return database.cells[loads[0][0]][1]["Y"]
            return database_net
        name, pin = patched.driver[net]
        if pin == "QN":
            key = alias.get(register_key(name), register_key(name))
            return None if key in added else database.cells[database.registers[key]][1]["QN"]
        if patched.is_macro(name):
            return database.cells[name][1][pin]
        return None

    def make_plan(distrusted, refused):
        plan = Plan(patched, functions)

        # Walk a patched net's cone back to nets that the database has
        def cone(nets):
            cells, edges, stack, seen = [], {}, list(nets), set()
            while stack:
                net = stack.pop()
                if net in seen or net in plan.edges:
                    continue
                seen.add(net)
                mapped = leaf_net(net)
                if mapped is not None:
                    edges[net] = (mapped, False)
                    continue
                name, pin = patched.driver[net]
                master, pins = patched.cells[name]
                if pin == "QN":
                    continue
                value = patched_simulation.value(net)
                if value in existing and (net, existing[value]) not in distrusted:
                    edges[net] = (existing[value], False)
                    continue
                if varies(value) and (~value & MASK) in existing and (net, existing[~value & MASK]) not in distrusted:
                    edges[net] = (existing[~value & MASK], True)
                    continue
                cells.append(name)
                stack.extend(pins[arg] for arg in functions[(footprint(master), pin)][0])
            return cells, edges

        # List the nets of a patched net's cone up to registers, ports and macros
        def fanin(net):
            nets, stack = set(), [net]
            while stack:
                top = stack.pop()
                if top in nets:
                    continue
                nets.add(top)
                if top in patched.inputs:
                    continue
                name, pin = patched.driver[top]
                master, pins = patched.cells[name]
                if pin in ("QN", "GCLK") or patched.is_macro(name):
                    continue
                stack.extend(pins[arg] for arg in functions[(footprint(master), pin)][0])
            return nets

        # Fix each changed root with one gate on its old function where one will do
        # Where the new function is the old one and a signal X, or the old one or
        # X, the root keeps its logic and gains an AND2 or OR2 gate. X is a net of
        # the root's new cone or its inverse, the cheapest one. Other roots take
        # a copy of their new cone.
        for kind, key, target, new_net, old_net, care in roots:
            new = patched_simulation.value(new_net) & care
            old = database_simulation.value(old_net) & care
            best = None
            if kind == "register":
                inside = fanin(new_net)
                for form, must_one, must_zero in (("AND2", new, old & ~new & care), ("OR2", new & ~old, ~new & care)):
                    if (form == "AND2" and new & ~old) or (form == "OR2" and old & ~new):
                        continue
                    if old == new:
                        continue
                    for net in sorted(inside):
                        value = patched_simulation.value(net)
                        for inverted in (False, True):
                            signal = ~value & MASK if inverted else value
                            if signal & must_one != must_one or signal & must_zero or not varies(signal) \
                                    or (key, net, inverted) in refused:
                                continue
                            price = plan.price(*cone([net])) + 1 + int(inverted)
                            if best is None or price < best[0]:
                                best = (price, form, net, inverted)
            if best is not None:
                price, form, net, inverted = best
                plan.take(*cone([net]))
                plan.fixes.append((kind, key, target, old_net, form, net, inverted))
            else:
                plan.take(*cone([new_net]))
                plan.fixes.append((kind, key, target, old_net, "copy", new_net, False))
        copies = sum(1 for fix in plan.fixes if fix[4] == "copy")
        say(f"{len(roots) - copies} roots fixed by one gate, {copies} by a copy of their new cone")

        # Add the new registers and their cones
        # A gated register takes the database's gate of the same enable.
        for key in added:
            name = patched.registers[key]
            database_gate = "-"
            if patched_simulation.gate(name) is not None:
                enable = patched_simulation.enable(name)
                for other, (master, pins) in sorted(database.cells.items()):
                    if master.startswith("ICG") and (database_simulation.value(pins["ENA"])
                                                     | database_simulation.value(pins["SE"])) == enable:
                        database_gate = database.original[other]
                        break
                if database_gate == "-":
                    raise RuntimeError(f"no clock gate in the database has the enable of {key}'s gate")
            plan.take(*cone([patched.cells[name][1]["D"]]))
            plan.fixes.append(("added", key, database_gate, None, "register", name, False))
        return plan

    # Prove every root and every reused net, and plan again without what fails
    # A reused net that is not equal is never reused again, and a one-gate fix
    # that is wrong is not offered again, so each round settles more roots.
    distrusted = set()
    refused = set()
    for attempt in range(1, 9):
        plan = make_plan(distrusted, refused)
        lines = plan.lines(database)
        gate = patched_database(lines, database, functions)
        pairs = []
        for kind, key, target, old_net, form, net, inverted in plan.fixes:
            if kind == "register":
                pairs.append((("root", key), patched.cells[patched.registers[key]][1]["D"],
                              gate.cells[target][1]["D"], False))
            elif kind == "added":
                pairs.append((("root", key), patched.cells[net][1]["D"], gate.cells[net][1]["D"], False))
            elif kind == "port":
                pairs.append((("root", key), patched.port_nets[key], gate.port_nets[key], False))
            else:
                name, pin = key.split("/", 1)
                pairs.append((("root", key), patched.cells[name][1][pin], gate.cells[name][1][pin], False))
        for net, (mapped, inverted) in sorted(plan.edges.items()):
            if leaf_net(net) is None:
                pairs.append((("edge", net, mapped), net, mapped, inverted))
        say(f"proof {attempt}: {len(pairs)} roots and reused nets")
        failed = prove(pairs, patched, gate, functions, alias, os.path.join(os.path.dirname(args.out), "prove"))
        if not failed:
            break
        edges = {label for label in failed if label[0] == "edge"}
        unproved = {label[1] for label in failed if label[0] == "root"}
        distrusted |= {(label[1], label[2]) for label in edges}
        for kind, key, target, old_net, form, net, inverted in plan.fixes:
            if key in unproved and form not in ("copy", "register"):
                refused.add((key, net, inverted))
        say(f"proof {attempt}: {len(edges)} reused nets and {len(unproved)} roots not proved, planning again")
    else:
        raise RuntimeError("the patch is not proved after eight rounds")
    say(f"proof {attempt}: every root and reused net is proved")
    plan.write(args.out, lines)
    say(f"{len(added)} registers to add, patch in {args.out}")


def patched_database(lines, database, functions):
    """Apply a patch to a copy of the database's netlist."""
    netlist = Netlist()
    netlist.inputs = database.inputs
    netlist.outputs = database.outputs
    netlist.port_nets = database.port_nets
    netlist.cells = {name: (master, dict(pins)) for name, (master, pins) in database.cells.items()}
    by_original = {original: name for name, original in database.original.items()}

    def name_of(text):
        return by_original.get(text, clean(text))

    for line in lines:
        fields = line.split()
        if fields[0] == "cell":
            netlist.cells[fields[1]] = (fields[2], {})
        elif fields[0] == "connect":
            netlist.cells[fields[1]][1][fields[2]] = name_of(fields[3])
        elif fields[0] == "register":
            name, master, gate, data, output = fields[1:]
            netlist.cells[clean(name)] = (master, {"D": name_of(data), "QN": name_of(output)})
        elif fields[0] == "rewire":
            netlist.cells[name_of(fields[1])][1][fields[2]] = name_of(fields[3])
        elif fields[0] == "drive":
            port_net = name_of(fields[1])
            for name, (master, pins) in netlist.cells.items():
                for pin, net in list(pins.items()):
                    if net == port_net and (footprint(master), pin) in functions:
                        del pins[pin]
            netlist.cells["order_port"] = ("BUFx2_ASAP7_75t_L", {"A": name_of(fields[2]), "Y": port_net})
    netlist.finish(functions)
    return netlist


def prove(pairs, gold, gate, functions, alias, work):
    """Prove each pair of nets equal with Yosys, over shared register,
    port and memory leaves, and return the labels of those that are not."""
    inputs = {}
    ports = {}
    for netlist in (gold, gate):
        ports[id(netlist)] = {net: port for port, net in netlist.port_nets.items() if port in netlist.inputs}

    def leaf(netlist, net, renamed):
        if net in ports[id(netlist)]:
            return "port:" + ports[id(netlist)][net]
        if net not in netlist.driver:
            raise RuntimeError(f"net {net} has no driver")
        name, pin = netlist.driver[net]
        if pin == "QN":
            key = register_key(name)
            return "register:" + (renamed.get(key, key) if renamed else key)
        if netlist.is_macro(name) or pin == "GCLK":
            return f"macro:{name}/{pin}"
        return None

    modules = []
    for netlist, side, renamed in ((gold, 0, alias), (gate, 1, None)):
        wires = {}
        body = []
        stack = [pair[1 + side] for pair in pairs]
        while stack:
            net = stack.pop()
            if net in wires:
                continue
            source = leaf(netlist, net, renamed)
            if source is not None:
                inputs.setdefault(source, f"i{len(inputs)}")
                wires[net] = inputs[source]
                if source.startswith("register:"):
                    wires[net] = f"~{inputs[source]}"
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            args, _, text = functions[(footprint(master), pin)]
            missing = [pins[arg] for arg in args if pins[arg] not in wires]
            if missing:
                stack.append(net)
                stack.extend(missing)
                continue
            wire = f"w{len(wires)}"
            wires[net] = wire
            expression = re.sub(r"\b[A-Z][A-Z0-9]*\b", lambda match: f"({wires[pins[match.group(0)]]})", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"^\s*0\s*$", "1'b0", re.sub(r"^\s*1\s*$", "1'b1", expression))
            body.append(f"  wire {wire} = {expression};")
        for index, pair in enumerate(pairs):
            value = wires[pair[1 + side]]
            if side == 1 and pair[3]:
                value = f"~({value})"
            body.append(f"  assign o{index} = {value};")
        modules.append(body)
    os.makedirs(work, exist_ok=True)
    source = os.path.join(work, "prove.v")
    with open(source, "w") as file:
        names = sorted(inputs.values(), key=lambda name: int(name[1:]))
        ports_text = ", ".join([f"input {name}" for name in names] + [f"output o{index}" for index in range(len(pairs))])
        for module, body in zip(("gold", "gate"), modules):
            file.write(f"module {module}({ports_text});\n" + "\n".join(body) + "\nendmodule\n")
    status = os.path.join(work, "prove.status")
    script = (f"read_verilog {source}; proc; equiv_make gold gate equiv; hierarchy -top equiv; "
              f"equiv_simple; tee -o {status} equiv_status")
    result = subprocess.run([os.environ.get("ORDER_YOSYS", "yosys"), "-q", "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(status):
        raise RuntimeError(f"yosys could not run the proof: {result.stderr.strip()[-400:]}")
    text = open(status).read()
    if "Found" not in text:
        raise RuntimeError(f"no equivalence status in {status}")
    unproved = {int(index) for index in re.findall(r"\\o(\d+)_gold", text)}
    return {pairs[index][0] for index in unproved}


class Plan:
    """Cells to copy, nets at the copy's edge and the fix of each root."""

    def __init__(self, patched, functions):
        self.patched = patched
        self.functions = functions
        self.cells = set()
        self.edges = {}
        self.fixes = []

    def price(self, cells, edges):
        new = [cell for cell in cells if cell not in self.cells
               and not footprint(self.patched.cells[cell][0]).startswith("BUF")]
        inverted = {mapped for net, (mapped, inverse) in edges.items() if inverse}
        taken = {mapped for net, (mapped, inverse) in self.edges.items() if inverse}
        return len(new) + len(inverted - taken)

    def take(self, cells, edges):
        self.cells.update(cells)
        for net, mapped in edges.items():
            self.edges.setdefault(net, mapped)

    def lines(self, database):
        lines = []
        names = {}
        inverters = {}

        def inverse(net):
            if net not in inverters:
                index = len(inverters)
                inverters[net] = f"order_not_{index}"
                lines.append(f"cell order_inv_{index} INVx1_ASAP7_75t_L")
                lines.append(f"connect order_inv_{index} A {net}")
                lines.append(f"connect order_inv_{index} Y order_not_{index}")
            return inverters[net]

        # Name the database net or new net that carries a patched net
        # The synthesis buffers are left out of the copy.
        def carrier(net):
            while net not in self.edges and net in self.patched.driver:
                name, pin = self.patched.driver[net]
                if name in self.cells and footprint(self.patched.cells[name][0]).startswith("BUF"):
                    net = self.patched.cells[name][1]["A"]
                else:
                    break
            if net in self.edges:
                mapped, inverted = self.edges[net]
                mapped = database.original.get(mapped, mapped)
                return inverse(mapped) if inverted else mapped
            if net not in names:
                names[net] = f"order_net_{len(names)}"
            return names[net]

        # Copy the cells of the cones
        count = 0
        for name in sorted(self.cells):
            master, pins = self.patched.cells[name]
            if footprint(master).startswith("BUF"):
                continue
            cell = f"order_{count}"
            count += 1
            lines.append(f"cell {cell} {master}")
            for pin, net in sorted(pins.items()):
                lines.append(f"connect {cell} {pin} {carrier(net)}")

        # Fix the roots and add the registers
        for kind, key, target, old_net, form, net, inverted in self.fixes:
            if kind == "added":
                master, pins = self.patched.cells[net]
                name = re.sub(r"([\[\]])", r"\\\1", net)
                lines.append(f"register {name} {master} {target} {carrier(pins['D'])} {carrier(pins['QN'])}")
                continue
            source = carrier(net)
            if inverted:
                source = inverse(source)
            if form != "copy":
                cell = f"order_{count}"
                count += 1
                lines.append(f"cell {cell} {form}x2_ASAP7_75t_L")
                lines.append(f"connect {cell} A {database.original.get(old_net, old_net)}")
                lines.append(f"connect {cell} B {source}")
                lines.append(f"connect {cell} Y order_fix_{count}")
                source = f"order_fix_{count}"
            if kind == "register":
                lines.append(f"rewire {database.original[target]} D {source}")
            elif kind == "port":
                lines.append(f"drive {database.original.get(old_net, old_net)} {source}")
            else:
                lines.append(f"rewire {database.original[target]} {key.split('/', 1)[1]} {source}")
        return lines

    def write(self, path, lines):
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
        kinds = collections.Counter(line.split()[2] for line in lines if line.startswith("cell "))
        say(f"{sum(kinds.values())} cells to add: "
            + ", ".join(f"{number} {master}" for master, number in sorted(kinds.items())))


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
