#!/usr/bin/env python3

import argparse
import math
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
# A net that is almost constant over the random patterns is not matched by
# its signature alone, since two different rare functions read alike there.
RARE = 48
FANOUT_LIMIT = 8
# Loads a clock leaf may carry once new flops join it, where one has room
LEAF_LOADS = 5
GATE_RADIUS = 120.0
FLOP_RADIUS = 250.0
SCAN_DELAY = "sg13g2_dlygate4sd3_1"


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() == "+":
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() == "*":
            take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M ^ {parse_not()})"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v[{token!r}]"

    expression = parse_or()
    return eval(f"lambda v, M: {expression}")


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            if re.match(r"\s*ff\s*\(", line):
                cell.kind = "flop"
            elif re.match(r"\s*latch\s*\(", line):
                cell.kind = "latch"
            elif "clock_gating_integrated_cell" in line:
                cell.kind = "gate"
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                direction = match.group(1)
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin and direction == "output":
                text = match.group(1)
                if text in ("0", "1") and cell.kind == "comb":
                    cell.kind = "tie"
                cell.outputs[pin] = text
    for cell in cells.values():
        if cell.kind == "comb":
            cell.outputs = {pin: parse_function(text) for pin, text in cell.outputs.items() if text}
            if not cell.outputs:
                cell.kind = "physical"
    return cells


# DESIGNS

class Design:
    def __init__(self, path):
        self.insts = {}
        self.pins = defaultdict(dict)
        self.io = {}
        self.sigtype = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    name, master, x, y, orient, status = fields[1:]
                    self.insts[name] = [master, int(x), int(y), orient, status]
                elif fields[0] == "C":
                    inst, pin, net, io = fields[1:]
                    self.pins[inst][pin] = net
                    self.io[(inst, pin)] = io
                    if io == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "N":
                    self.sigtype[fields[1]] = fields[2]
                elif fields[0] == "B":
                    name, net, io = fields[1:]
                    self.ports[name] = (net, io)
                    if io == "INPUT":
                        self.driver[net] = ("", name)
                    else:
                        self.loads[net].append(("", name))

    def master(self, inst):
        return self.insts[inst][0]

    def location(self, inst):
        return (self.insts[inst][1], self.insts[inst][2])


def register_key(name):
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]*_$", "", name)


def leaf_value(key):
    return random.Random(key).getrandbits(PATTERNS)


def is_macro(design, cells, inst):
    return design.master(inst) not in cells


def flops(design, cells):
    return [inst for inst in design.insts if cells.get(design.master(inst)) and cells[design.master(inst)].kind == "flop"]


def simulate(design, cells, alias):
    """Signatures of every net, with registers, macros and inputs as leaves."""
    values = {}
    for name, (net, io) in design.ports.items():
        if io == "INPUT":
            values[net] = 0 if name == "scan_en" else leaf_value("port:" + name)
    pending = []
    for inst, pins in design.pins.items():
        master = design.master(inst)
        cell = cells.get(master)
        if cell is None:
            for pin, net in pins.items():
                if design.io[(inst, pin)] == "OUTPUT":
                    values[net] = leaf_value(f"macro:{inst}/{pin}")
        elif cell.kind == "flop":
            key = "reg:" + alias.get(register_key(inst), register_key(inst))
            for pin, net in pins.items():
                if pin == "Q":
                    values[net] = leaf_value(key)
                elif pin == "Q_N":
                    values[net] = MASK ^ leaf_value(key)
        elif cell.kind in ("gate", "latch"):
            for pin, net in pins.items():
                if design.io[(inst, pin)] == "OUTPUT":
                    values[net] = leaf_value("clock:" + gate_name(inst))
        elif cell.kind == "tie":
            for pin, net in pins.items():
                if pin in cell.outputs:
                    values[net] = MASK if cell.outputs[pin] == "1" else 0
        elif cell.kind == "comb":
            pending.append(inst)

    # Combinational cells in topological order
    waiting = {}
    readers = defaultdict(list)
    ready = []
    for inst in pending:
        cell = cells[design.master(inst)]
        count = 0
        for pin in cell.inputs:
            net = design.pins[inst].get(pin)
            if net is not None and net not in values and net in design.driver:
                count += 1
                readers[net].append(inst)
        waiting[inst] = count
        if count == 0:
            ready.append(inst)
    while ready:
        inst = ready.pop()
        cell = cells[design.master(inst)]
        inputs = {pin: values.get(design.pins[inst].get(pin), 0) for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            net = design.pins[inst].get(pin)
            if net is None:
                continue
            values[net] = function(inputs, MASK)
            for reader in readers.pop(net, []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    left = [inst for inst, count in waiting.items() if count > 0]
    if left:
        sys.exit(f"eco_cone: {len(left)} cells in a combinational loop, first {left[0]}")
    return values


def endpoints(design, cells, values, alias):
    points = {}
    for inst, pins in design.pins.items():
        master = design.master(inst)
        cell = cells.get(master)
        if cell is None:
            for pin, net in pins.items():
                if design.io[(inst, pin)] == "INPUT":
                    points[f"macro:{inst}/{pin}"] = values.get(net, 0)
        elif cell.kind == "flop":
            key = alias.get(register_key(inst), register_key(inst))
            data = values.get(pins.get("D"), 0)
            if "SCE" in pins:
                enable = values.get(pins["SCE"], 0)
                data = (enable & values.get(pins.get("SCD"), 0)) | ((MASK ^ enable) & data)
            points["next:" + key] = data
            if "RESET_B" in cell.inputs:
                points["reset:" + key] = values.get(pins.get("RESET_B"), 0)
        elif cell.kind == "gate":
            points["enable:" + inst] = values.get(pins.get("GATE"), 0) | values.get(pins.get("SCE"), 0)
    for name, (net, io) in design.ports.items():
        if io == "OUTPUT" and not name.startswith("scan_out"):
            points["port:" + name] = values.get(net, 0)
    return points


def gate_name(inst):
    """The netlist's clock gate behind a copy that the clock stage made."""
    return re.sub(r"_copy_\d+$", "", inst)


def clock_root(design, cells, net, stop_at_gate=True):
    """The port or clock gate that a clock net comes from, through buffers."""
    seen = 0
    while net in design.driver and seen < 100:
        inst, pin = design.driver[net]
        if inst == "":
            return "port:" + pin
        cell = cells.get(design.master(inst))
        if cell is None:
            return "macro:" + inst
        if cell.kind == "gate":
            if stop_at_gate:
                return "gate:" + gate_name(inst)
            net = design.pins[inst].get("CLK")
        elif cell.kind == "comb" and len(cell.inputs) == 1:
            net = design.pins[inst].get(cell.inputs[0])
        else:
            return "cell:" + inst
        seen += 1
    return "none"


def family(master):
    return re.sub(r"_\d+$", "", master).replace("sg13g2_sdfrbpq", "sg13g2_dfrbpq")


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# PATCH

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    patched = Design(args.patched)
    base = Design(args.base)
    layout = Design(args.layout)
    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    dbu = 1000.0

    # REGISTER MATCHING
    # Registers keep their names, but where synthesis merged equal registers
    # the kept name may change. A register that only one side has is paired
    # with the other side's by its next-state signature.
    base_registers = {register_key(inst) for inst in flops(base, cells)}
    patched_registers = {register_key(inst) for inst in flops(patched, cells)}
    alias = {}
    base_values = simulate(base, cells, {})
    base_points = endpoints(base, cells, base_values, {})
    while True:
        patched_values = simulate(patched, cells, alias)
        patched_points = endpoints(patched, cells, patched_values, alias)
        taken = set(alias.values())
        gone = {}
        for key in base_registers - patched_registers - taken:
            gone.setdefault((base_points["next:" + key], base_points.get("reset:" + key)), key)
        found = 0
        for key in sorted(patched_registers - base_registers - set(alias)):
            match = gone.pop((patched_points["next:" + key], patched_points.get("reset:" + key)), None)
            if match is not None:
                alias[key] = match
                found += 1
        if not found:
            break
    for key, match in sorted(alias.items()):
        say(f"Register {key} of the patched netlist is {match} of the base")

    # CHANGED ENDPOINTS
    changed = sorted(key for key, value in patched_points.items() if base_points.get(key) != value)
    removed = sorted(key for key in base_points if key not in patched_points)
    new_registers = sorted(patched_registers - base_registers - set(alias))
    say(f"Endpoints: {len(patched_points)} in the patched netlist, {len(changed)} changed or new, "
        f"{len(removed)} gone")
    for key in changed:
        say(f"Changed: {key}")
    for key in removed:
        say(f"Gone: {key}")
    if any(not key.startswith(("next:", "reset:", "port:")) for key in removed):
        sys.exit("eco_cone: an endpoint other than a register or port is gone")

    # LAYOUT AGAINST BASE
    layout_values = simulate(layout, cells, {})
    layout_points = endpoints(layout, cells, layout_values, {})
    differ = [key for key, value in base_points.items() if key in layout_points and layout_points[key] != value]
    missing = [key for key in base_points if key not in layout_points]
    say(f"Layout against base netlist: {len(base_points) - len(differ) - len(missing)} endpoints equal, "
        f"{len(differ)} differ, {len(missing)} missing")
    for key in differ + missing:
        say(f"Layout differs: {key}")
    if differ or missing:
        sys.exit("eco_cone: the layout does not implement the base netlist")

    # NET CLASSES OF THE LAYOUT
    layout_flop = {}
    for inst in flops(layout, cells):
        layout_flop[register_key(inst)] = inst
    spare = {inst for inst in layout.insts if inst.startswith("spare_")}

    def is_delay(inst):
        return layout.master(inst).startswith("sg13g2_dlygate") or re.match(r"(eco_)?hold", inst) is not None

    def head_of(inst, pin):
        """The pin to rewire for an endpoint. Buffers and delay cells that
        serve the endpoint alone stay in front of it; the delay cells of a
        hold fix that it shares with others are returned to be copied."""
        chain = []
        while True:
            net = layout.pins[inst][pin] if inst else layout.ports[pin][0]
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "" or not re.match(r"sg13g2_(buf|dlygate)", layout.master(driver[0])):
                return inst, pin, chain, []
            if len(layout.loads[net]) != 1:
                break
            chain.append(net)
            inst, pin = driver[0], "A"
        delays = []
        while driver and driver[0] and re.match(r"sg13g2_(buf|dlygate)", layout.master(driver[0])):
            if is_delay(driver[0]):
                delays.insert(0, layout.master(driver[0]))
            driver = layout.driver.get(layout.pins[driver[0]]["A"])
        return inst, pin, chain, delays

    layout_key = {}
    for key in changed:
        kind, name = key.split(":", 1)
        if kind == "next" and name in base_registers:
            layout_key[key] = (layout_flop[alias.get(name, name)], "D")
        elif kind == "reset" and name in base_registers:
            layout_key[key] = (layout_flop[alias.get(name, name)], "RESET_B")
        elif kind == "port":
            layout_key[key] = ("", name)
        elif kind == "macro":
            inst, pin = name.rsplit("/", 1)
            layout_key[key] = (inst, pin)
        elif kind == "enable":
            layout_key[key] = (name, "GATE")
    heads = {}
    delays = {}
    rewired = set()
    for key, (inst, pin) in layout_key.items():
        head_inst, head_pin, chain, delays[key] = head_of(inst, pin)
        heads[key] = (head_inst, head_pin)
        rewired.update(chain)

    # A port's own net is left to its buffer, so a new load never lengthens
    # it; the buffer's output carries the same signature.
    classes = defaultdict(list)
    for net, value in layout_values.items():
        driver = layout.driver.get(net)
        if driver is None or not driver[0] or net in rewired or layout.sigtype.get(net) == "CLOCK":
            continue
        if driver[0]:
            master = layout.master(driver[0])
            cell = cells.get(master)
            if driver[0] in spare or master.startswith("sg13g2_dlygate") or (cell and cell.kind in ("tie", "gate")):
                continue
        classes[value].append(net)

    def driver_location(net):
        inst = layout.driver[net][0]
        if inst:
            return layout.location(inst)
        return port_location.get(layout.driver[net][1], (0, 0))

    port_location = {}
    for name, (net, io) in layout.ports.items():
        for inst, pin in layout.loads[net] + ([layout.driver[net]] if net in layout.driver else []):
            if inst:
                port_location[name] = layout.location(inst)
                break

    # CONE COPY
    # Each changed endpoint's cone in the patched netlist is copied from the
    # endpoint back to nets whose function the layout already has, matched by
    # signature; registers and ports always match by name.
    new_cells = {}
    realized = {}
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"ring_down_{prefix}_{counter[0]}"

    new_flop_of = {}
    for key in new_registers:
        for inst in flops(patched, cells):
            if register_key(inst) == key:
                new_flop_of[key] = inst

    def add_cell(name, master, origin):
        record = {"name": name, "master": master, "inputs": {}, "outputs": {}, "origin": origin,
                  "position": None, "spare": None}
        new_cells[name] = record
        return record

    def realize(net):
        if net in realized:
            return realized[net]
        value = patched_values.get(net, 0)
        driver = patched.driver.get(net)
        if value == 0 or value == MASK:
            if driver is None or (driver[0] and cells.get(patched.master(driver[0])) and
                                  cells[patched.master(driver[0])].kind == "tie"):
                realized[net] = ("const", 1 if value else 0)
                return realized[net]
        if driver is not None and driver[0]:
            cell = cells.get(patched.master(driver[0]))
            if cell and cell.kind == "flop" and register_key(driver[0]) in new_flop_of:
                realized[net] = ("net", new_flop_net[register_key(driver[0])])
                return realized[net]
        ones = bin(value).count("1")
        leaf = driver is None or not driver[0] or cells.get(patched.master(driver[0])) is None or \
            cells[patched.master(driver[0])].kind != "comb"
        if value in classes and (leaf or RARE <= ones <= PATTERNS - RARE):
            realized[net] = ("class", value)
            return realized[net]
        if leaf:
            sys.exit(f"eco_cone: no layout net carries {net} of the patched netlist")
        if (MASK ^ value) in classes and RARE <= ones <= PATTERNS - RARE:
            name = fresh("cell")
            record = add_cell(name, "sg13g2_inv_1", net)
            record["inputs"]["A"] = ("class", MASK ^ value)
            output = fresh("net")
            record["outputs"]["Y"] = output
            realized[net] = ("net", output)
            return realized[net]
        inst = driver[0]
        master = patched.master(inst)
        name = fresh("cell")
        record = add_cell(name, master, inst)
        output = fresh("net")
        record["outputs"][driver[1]] = output
        realized[net] = ("net", output)
        for pin in cells[master].inputs:
            record["inputs"][pin] = realize(patched.pins[inst][pin])
        return realized[net]

    new_flop_net = {}
    for key, inst in new_flop_of.items():
        q_net = patched.pins[inst].get("Q")
        name = q_net if q_net and q_net not in layout.sigtype else fresh("net")
        new_flop_net[key] = name
    for key, inst in new_flop_of.items():
        record = add_cell(inst, "sg13g2_sdfrbpq_1", inst)
        record["flop"] = key
        record["outputs"]["Q"] = new_flop_net[key]
        record["clock"] = clock_root(patched, cells, patched.pins[inst]["CLK"])
        record["domain"] = clock_root(patched, cells, patched.pins[inst]["CLK"], stop_at_gate=False)
    for key, inst in new_flop_of.items():
        record = new_cells[inst]
        record["inputs"]["D"] = realize(patched.pins[inst]["D"])
        record["inputs"]["RESET_B"] = realize(patched.pins[inst]["RESET_B"])

    rewires = []
    for key in sorted(layout_key):
        kind, name = key.split(":", 1)
        if kind in ("next", "reset"):
            inst = new_flop_of.get(name) or [i for i in flops(patched, cells)
                                             if alias.get(register_key(i), register_key(i)) == alias.get(name, name)][0]
            source = realize(patched.pins[inst]["D" if kind == "next" else "RESET_B"])
        elif kind == "port":
            source = realize(patched.ports[name][0])
        elif kind == "macro":
            inst, pin = name.rsplit("/", 1)
            source = realize(patched.pins[inst][pin])
        else:
            source = realize(patched.pins[name]["GATE"])
        for master in delays[key]:
            name = fresh("delay")
            record = add_cell(name, master, "hold fix of " + key)
            record["inputs"]["A"] = source
            source = ("net", fresh("net"))
            record["outputs"]["X"] = source[1]
        rewires.append((heads[key], source, key))
    unreached = [key for key in changed if key not in layout_key and key.split(":", 1)[1] not in new_registers]
    if unreached:
        sys.exit(f"eco_cone: changed endpoints with no place in the layout: {unreached[:5]}")

    # FANOUT OF NEW NETS
    # The patched netlist is taken before the flow's repair, so one of its
    # gates can drive more loads than the fanout limit. Such a gate is cloned
    # with the same inputs, and each copy takes up to the limit.
    def new_net_loads():
        loads = defaultdict(list)
        for record in new_cells.values():
            for pin, source in record["inputs"].items():
                if source[0] == "net":
                    loads[source[1]].append(("cell", record["name"], pin))
        for index, (head, source, key) in enumerate(rewires):
            if source[0] == "net":
                loads[source[1]].append(("rewire", index, None))
        return loads

    changed_fanout = True
    while changed_fanout:
        changed_fanout = False
        drivers = {net: record["name"] for record in new_cells.values() for net in record["outputs"].values()}
        for net, loads in sorted(new_net_loads().items()):
            if len(loads) <= FANOUT_LIMIT or net not in drivers:
                continue
            original = new_cells[drivers[net]]
            for start in range(FANOUT_LIMIT, len(loads), FANOUT_LIMIT):
                name = fresh("cell")
                record = add_cell(name, original["master"], original["origin"])
                record["inputs"] = dict(original["inputs"])
                pin = next(iter(original["outputs"]))
                output = fresh("net")
                record["outputs"][pin] = output
                for kind, owner, load_pin in loads[start:start + FANOUT_LIMIT]:
                    if kind == "cell":
                        new_cells[owner]["inputs"][load_pin] = ("net", output)
                    else:
                        head, source, key = rewires[owner]
                        rewires[owner] = (head, ("net", output), key)
            say(f"Fanout: new net {net} has {len(loads)} loads, {drivers[net]} copied")
            changed_fanout = True
            break

    # PLACES
    # A new cell sits at the mean of what it connects to: the drivers of the
    # layout nets it reads, the cells it feeds and the other new cells.
    readers_of = defaultdict(list)
    for record in new_cells.values():
        for pin, source in record["inputs"].items():
            if source[0] == "net":
                readers_of[source[1]].append(record["name"])
    output_cell = {}
    for record in new_cells.values():
        for pin, net in record["outputs"].items():
            output_cell[net] = record["name"]
    fixed_loads = defaultdict(list)
    for (inst, pin), source, key in rewires:
        if source[0] == "net":
            location = layout.location(inst) if inst else port_location.get(pin, (0, 0))
            fixed_loads[output_cell[source[1]]].append(location)

    def class_location(value, near):
        nets = classes[value]
        if near is None:
            return driver_location(nets[0])
        return min((driver_location(net) for net in nets), key=lambda point: distance(point, near))

    def module_center(name):
        prefix = name.split(".")[0]
        points = [layout.location(inst) for inst in layout.insts if inst.startswith(prefix + ".")]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def iterate_places(rounds):
        for _ in range(rounds):
            for record in new_cells.values():
                if record["spare"]:
                    continue
                points = list(fixed_loads[record["name"]])
                for pin, source in record["inputs"].items():
                    if source[0] == "class":
                        points.append(class_location(source[1], record["position"]))
                    elif source[0] == "net" and new_cells[output_cell[source[1]]]["position"]:
                        points.append(new_cells[output_cell[source[1]]]["position"])
                for net in record["outputs"].values():
                    for reader in readers_of[net]:
                        if new_cells[reader]["position"]:
                            points.append(new_cells[reader]["position"])
                if points:
                    record["position"] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))
    for record in new_cells.values():
        if "flop" in record:
            record["position"] = module_center(record["name"])
    iterate_places(30)

    # SPARES
    # Spares are taken nearest first, each by a new cell of its own family
    # within reach; the others stay new cells.
    spare_cells = [inst for inst in sorted(spare) if not re.search(r"_(low|high)$", inst)]
    pairs = []
    for record in new_cells.values():
        if record["position"] is None:
            continue
        reach = FLOP_RADIUS if "flop" in record else GATE_RADIUS
        for inst in spare_cells:
            if family(layout.master(inst)) != family(record["master"]):
                continue
            gap = distance(layout.location(inst), record["position"]) / dbu
            if gap <= reach:
                pairs.append((gap, record["name"], inst))
    used = set()
    for gap, name, inst in sorted(pairs):
        record = new_cells[name]
        if record["spare"] or inst in used:
            continue
        record["spare"] = inst
        record["master"] = layout.master(inst)
        record["position"] = layout.location(inst)
        used.add(inst)
    iterate_places(30)
    unplaced = [record["name"] for record in new_cells.values() if record["position"] is None]
    if unplaced:
        sys.exit(f"eco_cone: no place found for {unplaced[:5]}")

    # LAYOUT NETS FOR EACH READER
    # Each reader takes the nearest layout net of its class with room under
    # the fanout limit. Where every net of the class is full, the gate that
    # drives the nearest one is cloned beside the reader.
    added_loads = defaultdict(int)
    clones = defaultdict(list)

    def room(net):
        return len(layout.loads.get(net, [])) + added_loads[net] < FANOUT_LIMIT

    def choose(value, near, depth=0):
        nets = sorted(classes[value], key=lambda net: distance(driver_location(net), near))
        for net in nets:
            if room(net):
                added_loads[net] += 1
                return net
        for net in clones[value]:
            if room(net):
                added_loads[net] += 1
                return net
        for net in nets:
            inst, pin = layout.driver[net]
            cell = cells.get(layout.master(inst)) if inst else None
            if depth > 3 or cell is None or cell.kind != "comb" or re.match(r"sg13g2_(buf|dlygate)", cell.name):
                continue
            name = fresh("clone")
            record = add_cell(name, layout.master(inst), inst)
            output = fresh("net")
            record["outputs"][pin] = output
            record["position"] = near
            for input_pin in cell.inputs:
                source = layout.pins[inst][input_pin]
                record["inputs"][input_pin] = ("net", choose(layout_values[source], near, depth + 1))
            clones[value].append(output)
            added_loads[output] += 1
            say(f"Fanout: {net} is full, {inst} cloned as {name}")
            return output
        net = min(nets, key=lambda net: len(layout.loads[net]) + added_loads[net])
        added_loads[net] += 1
        say(f"Fanout: {net} takes a load over the limit of {FANOUT_LIMIT}")
        return net

    ties = []
    for record in list(new_cells.values()):
        for pin, source in list(record["inputs"].items()):
            if source[0] == "class":
                record["inputs"][pin] = ("net", choose(source[1], record["position"]))
            elif source[0] == "const":
                tie = fresh("tie")
                net = fresh("net")
                ties.append((tie, "sg13g2_tiehi" if source[1] else "sg13g2_tielo", record["position"], net))
                record["inputs"][pin] = ("net", net)
    for index, ((inst, pin), source, key) in enumerate(rewires):
        if source[0] == "class":
            near = layout.location(inst) if inst else port_location.get(pin, (0, 0))
            rewires[index] = ((inst, pin), ("net", choose(source[1], near)), key)
        elif source[0] == "const":
            sys.exit(f"eco_cone: {key} becomes a constant; not handled")

    # CLOCK LEAVES
    # A new flop joins the nearest leaf of its clock that stays within the
    # fanout limit. A leaf is driven by a buffer, or by a clock gate or one of
    # its copies.
    leaves = defaultdict(list)
    for net in layout.sigtype:
        sinks = [(inst, pin) for inst, pin in layout.loads[net]
                 if inst and pin == "CLK" and cells.get(layout.master(inst)) and
                 cells[layout.master(inst)].kind == "flop"]
        driver = layout.driver.get(net)
        if not sinks or driver is None or not driver[0]:
            continue
        driver_cell = cells.get(layout.master(driver[0]))
        if not layout.master(driver[0]).startswith("sg13g2_buf") and not (driver_cell and driver_cell.kind == "gate"):
            continue
        points = [layout.location(inst) for inst, _ in sinks]
        center = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        leaves[clock_root(layout, cells, net)].append((net, center))
    leaf_added = defaultdict(int)
    clock_moves = []
    for record in sorted(new_cells.values(), key=lambda r: r["name"]):
        if "flop" not in record:
            continue
        if record["spare"]:
            current = layout.pins[record["spare"]].get("CLK")
            if current and clock_root(layout, cells, current) == record["clock"]:
                record["leaf"] = current
                continue
        # Leaves that stay at five loads or fewer with the new flop come
        # first, the nearest of them; then, one new flop a leaf, leaves under
        # six loads; then any leaf with room. A seventh register on a
        # one-strength leaf driver slewed 0.17 ns at typical, and a sixth
        # that legalization put 30 to 35 um from its leaf's registers slewed
        # 0.152 to 0.159 ns (release 1.2 trial, capture and transfer gates).
        options = []
        for net, center in leaves[record["clock"]]:
            loads = len(layout.loads[net]) + leaf_added[net]
            if loads >= FANOUT_LIMIT:
                continue
            if loads + 1 <= LEAF_LOADS:
                tier = 0
            elif leaf_added[net] == 0:
                tier = 1 if len(layout.loads[net]) < 6 else 2
            else:
                continue
            options.append((tier, distance(center, record["position"]), net))
        if not options:
            sys.exit(f"eco_cone: no clock leaf of {record['clock']} has room for {record['name']}")
        _, gap, net = min(options)
        leaf_added[net] += 1
        record["leaf"] = net
        clock_moves.append((record["name"], net, gap / dbu))

        # A spare flop that changes clock serves only within 20 um of its
        # new leaf. Otherwise a new flop stands among the leaf's registers:
        # at its cone's centre, or as a distant spare, it hung up to 230 um of
        # clock wire on a one-strength leaf driver (0.17 to 0.24 ns of slew at
        # typical).
        if record["spare"] and gap > 20 * dbu:
            record["spare"] = None
        if not record["spare"]:
            record["position"] = dict(leaves[record["clock"]])[net]

    # SCAN CHAINS
    # A new flop follows the nearest chain flop of its clock: it takes that
    # flop's output as scan data and hands the chain on from its own output.
    def is_buffer(inst):
        return bool(re.match(r"sg13g2_(buf|dlygate)", layout.master(inst)))

    def chain_only(net, depth=0):
        loads = layout.loads.get(net, [])
        if len(loads) != 1 or depth > 20:
            return False
        inst, pin = loads[0]
        if not inst:
            return pin.startswith("scan_out")
        if pin == "SCD":
            return True
        return is_buffer(inst) and chain_only(layout.pins[inst].get("X"), depth + 1)

    def link_head(net):
        """The load on a chain flop's output that leads on to the next one,
        through buffers and delay cells that serve the chain alone."""
        for inst, pin in layout.loads[net]:
            if (not inst and pin.startswith("scan_out")) or pin == "SCD":
                return inst, pin
        for inst, pin in layout.loads[net]:
            if inst and is_buffer(inst) and chain_only(layout.pins[inst].get("X")):
                return inst, pin
        return None

    chain_flops = defaultdict(list)
    for inst in flops(layout, cells):
        scd = layout.pins[inst].get("SCD")
        driver = layout.driver.get(scd)
        if inst in spare or scd is None or driver is None:
            continue
        if driver[0] and cells.get(layout.master(driver[0])) and cells[layout.master(driver[0])].kind == "tie":
            continue
        chain_flops[clock_root(layout, cells, layout.pins[inst]["CLK"], stop_at_gate=False)].append(inst)
    enable_added = defaultdict(int)
    stitches = []
    taken = set()
    for record in sorted(new_cells.values(), key=lambda r: r["name"]):
        if "flop" not in record:
            continue
        options = sorted((distance(layout.location(inst), record["position"]), inst)
                         for inst in chain_flops[record["domain"]] if inst not in taken)
        for gap, inst in options:
            head = link_head(layout.pins[inst]["Q"])
            if head:
                break
        else:
            sys.exit(f"eco_cone: no chain flop found for {record['name']}")
        taken.add(inst)
        enable = layout.pins[inst]["SCE"]
        if len(layout.loads[enable]) + enable_added[enable] >= FANOUT_LIMIT:
            enables = {layout.pins[i]["SCE"] for i in chain_flops[record["domain"]]}
            enable = min((net for net in enables if len(layout.loads[net]) + enable_added[net] < FANOUT_LIMIT),
                         key=lambda net: distance(driver_location(net), record["position"]))
        enable_added[enable] += 1
        record["inputs"]["SCE"] = ("net", enable)
        # Each new link gets a delay cell: the new flop's leaf is not its
        # neighbours', and the links had no hold repair.
        links = []
        for source in (layout.pins[inst]["Q"], record["outputs"]["Q"]):
            delay = add_cell(fresh("delay"), SCAN_DELAY, "scan link")
            delay["inputs"]["A"] = ("net", source)
            delay["outputs"]["X"] = fresh("net")
            delay["position"] = record["position"]
            links.append(delay["outputs"]["X"])
        record["inputs"]["SCD"] = ("net", links[0])
        stitches.append((record["name"], inst, head, links[1]))

    # TCL
    # A spare gate keeps its name; a spare flop takes its register's.
    def final_name(record):
        return record["spare"] if record["spare"] and "flop" not in record else record["name"]

    for record in new_cells.values():
        record["final"] = final_name(record)

    with open(args.tcl, "w") as out:
        def quote(text):
            return "{" + text + "}"

        out.write("# NETS\n")
        for record in new_cells.values():
            for net in record["outputs"].values():
                out.write(f"eco_net {quote(net)}\n")
        for tie, master, position, net in ties:
            out.write(f"eco_net {quote(net)}\n")
        out.write("\n# CELLS\n")
        for record in sorted(new_cells.values(), key=lambda r: r["name"]):
            x, y = (int(v) for v in record["position"])
            if record["spare"]:
                out.write(f"eco_spare {quote(record['spare'])} {quote(record['final'])}\n")
            else:
                out.write(f"eco_cell {quote(record['name'])} {record['master']} {x} {y}\n")
        for tie, master, position, net in ties:
            x, y = (int(v) for v in position)
            out.write(f"eco_cell {quote(tie)} {master} {x} {y}\n")
            out.write(f"eco_connect {quote(tie)} {'L_HI' if master.endswith('tiehi') else 'L_LO'} {quote(net)}\n")
        out.write("\n# CONNECTIONS\n")
        for record in sorted(new_cells.values(), key=lambda r: r["name"]):
            for pin, net in record["outputs"].items():
                out.write(f"eco_connect {quote(record['final'])} {pin} {quote(net)}\n")
            for pin, source in record["inputs"].items():
                out.write(f"eco_connect {quote(record['final'])} {pin} {quote(source[1])}\n")
            if "flop" in record:
                out.write(f"eco_connect {quote(record['final'])} CLK {quote(record['leaf'])}\n")
        out.write("\n# ENDPOINTS\n")
        for (inst, pin), source, key in rewires:
            if inst:
                out.write(f"eco_connect {quote(inst)} {pin} {quote(source[1])}\n")
            else:
                out.write(f"eco_connect_port {quote(pin)} {quote(source[1])}\n")
        out.write("\n# SCAN\n")
        for name, previous, (inst, pin), new_q in stitches:
            if inst:
                out.write(f"eco_connect {quote(inst)} {pin} {quote(new_q)}\n")
            else:
                out.write(f"eco_connect_port {quote(pin)} {quote(new_q)}\n")

    # SUMMARY
    flops_new = [r for r in new_cells.values() if "flop" in r]
    delays_new = [r for r in new_cells.values() if r["origin"] == "scan link" or r["origin"].startswith("hold fix")]
    gates_new = [r for r in new_cells.values() if "flop" not in r and r not in delays_new]
    say(f"New registers: {len(flops_new)}, {sum(1 for r in flops_new if r['spare'])} on spare flops")
    say(f"Gates copied: {len(gates_new)}, {sum(1 for r in gates_new if r['spare'])} on spare gates; "
        f"tie cells: {len(ties)}; delay cells: {len(delays_new)}")
    say(f"Endpoints rewired: {len(rewires)}")
    for record in sorted(new_cells.values(), key=lambda r: r["name"]):
        x, y = record["position"]
        where = f"spare {record['spare']}" if record["spare"] else "new"
        say(f"Cell {record['final']} {record['master']} ({where}) at ({x / dbu:.1f}, {y / dbu:.1f})"
            f" for {record['origin']}")
    for name, net, gap in clock_moves:
        say(f"Clock: {name} joins {net}, {gap:.1f} um from its sinks' centre")
    for name, previous, head, link in stitches:
        say(f"Scan: {name} follows {previous}")
    for (inst, pin), source, key in rewires:
        say(f"Rewire: {key} at {inst or 'port'}/{pin} from {source[1]}")


if __name__ == "__main__":
    main()
