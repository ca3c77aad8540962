#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists onto a routed netlist"""

import argparse
import hashlib
import math
import re
import sys
from collections import defaultdict

PATTERN_BITS = 1024
MASK = (1 << PATTERN_BITS) - 1
PREFIX = "eco1"
MAX_FANOUT = 8


# Read the cell functions of a Liberty file
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False}
        if re.search(r"\n\s*(ff|latch)\s*\(", body):
            cell["sequential"] = True
        if "clock_gating_integrated_cell" in body:
            cell["clock_gate"] = True
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pstart = pin.end()
            pdepth = 1
            pindex = pstart
            while pdepth:
                if body[pindex] == "{":
                    pdepth += 1
                elif body[pindex] == "}":
                    pdepth -= 1
                pindex += 1
            pin_body = body[pstart:pindex]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        cells[name] = cell
    if not cells:
        sys.exit(f"ECO: no cells read from {path}")
    return cells


# Turn a Liberty function into a Python expression on pattern words
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            text = f"(MASK^{factor()})"
        elif token == "(":
            text = expression()
            if take() != ")":
                raise ValueError(function)
            text = f"({text})"
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            text = f"v['{token}']"
        else:
            raise ValueError(function)
        while peek() == "'":
            take()
            text = f"(MASK^{text})"
        return text

    def xor_term():
        text = factor()
        while peek() == "^":
            take()
            text = f"({text}^{factor()})"
        return text

    def and_term():
        text = xor_term()
        while peek() in ("*", "&"):
            take()
            text = f"({text}&{xor_term()})"
        return text

    def expression():
        text = and_term()
        while peek() in ("+", "|"):
            take()
            text = f"({text}|{and_term()})"
        return text

    code = expression()
    if peek() is not None:
        raise ValueError(function)
    return compile(code, function, "eval")


# Read a flat gate-level netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"ECO: no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(x) for x in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"\b([A-Za-z_]\w*)\s+(" + identifier + r")\s*\((.*?)\)\s*;", re.S)
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = clean(match.group(2))
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [clean(bit) for bit in split_concatenation(value.strip("{} \n"))]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = clean(value)
        instances[name] = {"master": master, "pins": pins}
    return ports, instances


def split_concatenation(text):
    parts = []
    for part in re.findall(r"\\\S+\s*(?:\[\s*\d+\s*\])?|[^,\s]+(?:\s*\[\s*\d+\s*\])?", text):
        parts.append(part)
    return parts


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# The SRAM macros drive only their read data pins
def is_macro(master):
    return master.startswith("RM_IHPSG13")


def is_output(cell, pin):
    if cell is None:
        return re.match(r"[AB]_DOUT\[", pin) is not None
    return pin in cell["outputs"]


def base_name(instance):
    return instance.split("$")[0]


class Design:
    def __init__(self, path, library):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, port_kind in self.ports.items():
            if port_kind == "input":
                self.drivers[name] = ("port", name)
            else:
                self.sinks[name].append(("port", name))
        for name, inst in self.instances.items():
            cell = library.get(inst["master"])
            if cell is None and not is_macro(inst["master"]):
                sys.exit(f"ECO: {path}: no Liberty cell {inst['master']} for {name}")
            for pin, net in inst["pins"].items():
                if is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.registers = {}
        for name, inst in self.instances.items():
            cell = library.get(inst["master"])
            if cell and cell["sequential"] and not cell["clock_gate"]:
                key = base_name(name)
                if key in self.registers:
                    sys.exit(f"ECO: {path}: two registers named {key}")
                self.registers[key] = name

    def kind(self, instance):
        master = self.instances[instance]["master"]
        cell = self.library.get(master)
        if cell is None:
            return "macro"
        if cell["clock_gate"]:
            return "clock_gate"
        if cell["sequential"]:
            return "register"
        return "logic"

    # Random patterns on every net: leaves get words seeded by their names
    def simulate(self):
        values = {}

        def leaf_word(label):
            digest = hashlib.sha256(label.encode()).digest()
            seed = int.from_bytes(digest, "big")
            word = 0
            for chunk in range(0, PATTERN_BITS, 256):
                digest = hashlib.sha256(digest + label.encode()).digest()
                word |= int.from_bytes(digest, "big") << chunk
            return (word ^ seed) & MASK

        for net, (inst, pin) in self.drivers.items():
            if inst == "port":
                values[net] = leaf_word("port:" + pin)
            elif self.kind(inst) in ("register", "macro"):
                values[net] = leaf_word(f"{self.leaf_label(inst)}:{pin}")
            elif self.kind(inst) == "clock_gate":
                values[net] = leaf_word(f"clock:{inst}")
        functions = {}
        order = self.logic_order()
        for inst in order:
            master = self.instances[inst]["master"]
            cell = self.library[master]
            pins = self.instances[inst]["pins"]
            env = {}
            for pin in cell["inputs"]:
                net = pins.get(pin)
                if net is None:
                    env[pin] = 0
                else:
                    env[pin] = values.get(net, 0)
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None or function is None:
                    continue
                key = function
                if key not in functions:
                    functions[key] = compile_function(function)
                values[net] = eval(functions[key], {"MASK": MASK}, {"v": env}) & MASK
        self.values = values

    def leaf_label(self, inst):
        if self.kind(inst) == "register":
            return "reg:" + base_name(inst)
        return "macro:" + inst

    def logic_order(self):
        logic = [name for name in self.instances if self.kind(name) == "logic"]
        remaining = {}
        users = defaultdict(list)
        for name in logic:
            inputs = set()
            for pin, net in self.instances[name]["pins"].items():
                if pin in self.library[self.instances[name]["master"]]["inputs"]:
                    driver = self.drivers.get(net)
                    if driver and driver[0] != "port" and self.kind(driver[0]) == "logic":
                        inputs.add(driver[0])
            remaining[name] = len(inputs)
            for source in inputs:
                users[source].append(name)
        ready = [name for name, count in remaining.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                remaining[user] -= 1
                if remaining[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            sys.exit(f"ECO: {self.path}: combinational loop among {len(logic) - len(order)} cells")
        return order

    # Clock of a register or clock gate: the port or the clock gate that drives it
    def clock_source(self, inst):
        net = self.instances[inst]["pins"].get("CLK")
        seen = 0
        while net is not None and seen < 64:
            seen += 1
            driver = self.drivers.get(net)
            if driver is None:
                return "none"
            if driver[0] == "port":
                return "port:" + driver[1]
            kind = self.kind(driver[0])
            if kind == "clock_gate":
                return "gate:" + driver[0]
            master = self.instances[driver[0]]["master"]
            cell = self.library[master]
            if len(cell["inputs"]) == 1 and cell["outputs"].get("X") == "A":
                net = self.instances[driver[0]]["pins"].get("A")
                continue
            return "cell:" + driver[0]
        return "none"

    def clock_root(self, inst):
        source = self.clock_source(inst)
        while source.startswith("gate:"):
            source = self.clock_source(source[5:])
        return source


# Endpoints whose function or clock differs between two syntheses
def compare(old, new):
    changed = []
    notes = []
    for key, new_inst in sorted(new.registers.items()):
        pins = new.instances[new_inst]["pins"]
        if key not in old.registers:
            changed.append(("new_register", key))
            notes.append(f"new register {key}")
            continue
        old_inst = old.registers[key]
        old_pins = old.instances[old_inst]["pins"]
        for pin in ("D", "RESET_B", "SET_B"):
            if (pin in pins) != (pin in old_pins):
                changed.append(("pin", key, pin))
                notes.append(f"register {key}: pin {pin} added or removed")
            elif pin in pins and new.values.get(pins[pin]) != old.values.get(old_pins[pin]):
                changed.append(("pin", key, pin))
                notes.append(f"register {key}: function of {pin} changed")
        if new.clock_source(new_inst) != old.clock_source(old_inst):
            changed.append(("clock", key))
            notes.append(f"register {key}: clock {old.clock_source(old_inst)} -> {new.clock_source(new_inst)}")
    for key in sorted(old.registers):
        if key not in new.registers:
            changed.append(("removed_register", key))
            notes.append(f"register {key} removed")
    for name, inst in sorted(new.instances.items()):
        kind = new.kind(name)
        if kind not in ("clock_gate", "macro"):
            continue
        if name not in old.instances:
            sys.exit(f"ECO: new {kind} {name}: not handled by this patch")
        old_pins = old.instances[name]["pins"]
        cell = new.library.get(inst["master"])
        for pin, net in inst["pins"].items():
            if is_output(cell, pin) or pin == "CLK" or pin.endswith("_CLK"):
                continue
            if new.values.get(net) != old.values.get(old_pins.get(pin)):
                changed.append(("pin", name, pin))
                notes.append(f"{kind} {name}: function of {pin} changed")
    for port, kind in sorted(new.ports.items()):
        if kind == "output" and new.values.get(port) != old.values.get(port):
            sys.exit(f"ECO: output {port} changed: not handled by this patch")
    return changed, notes


# Placed netlist of the start database
class Layout(Design):
    def __init__(self, netlist, def_path, library):
        super().__init__(netlist, library)
        self.places = {}
        dbu = 1000
        in_components = False
        with open(def_path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                if line.startswith("COMPONENTS"):
                    in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if in_components:
                    match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        self.places[name] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
        if not self.places:
            sys.exit(f"ECO: no placed components in {def_path}")

    def place_of(self, inst):
        return self.places.get(inst)


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Patch:
    def __init__(self, old, new, layout):
        self.old = old
        self.new = new
        self.layout = layout
        self.new_cells = {}
        self.new_nets = []
        self.connects = []
        self.removed = set()
        self.moved = {}
        self.count = 0
        self.net_count = 0
        self.copied = {}
        self.added_loads = defaultdict(int)
        self.report = []
        self.scan_edits = []

    # A net of the layout that can take one more load within the fanout limit
    def has_room(self, net):
        loads = len(self.layout.sinks.get(net, [])) + self.added_loads[net]
        return loads < MAX_FANOUT

    def take_load(self, net):
        self.added_loads[net] += 1
        return net

    def cell_name(self, hint):
        self.count += 1
        return f"{PREFIX}_{hint}_{self.count}"

    def net_name(self):
        self.net_count += 1
        name = f"{PREFIX}_net_{self.net_count}"
        self.new_nets.append(name)
        return name

    # Net of the layout that carries a leaf of the new netlist
    def leaf_net(self, new_net):
        driver = self.new.drivers.get(new_net)
        if driver is None:
            sys.exit(f"ECO: net {new_net} of the new netlist has no driver")
        inst, pin = driver
        if inst == "port":
            sinks = self.layout.sinks.get(pin, [])
            if len(sinks) == 1 and sinks[0][0] != "port":
                buffer = self.layout.instances[sinks[0][0]]
                cell = self.layout.library[buffer["master"]]
                if cell["outputs"].get("X") == "A":
                    return buffer["pins"]["X"]
            return pin
        kind = self.new.kind(inst)
        if kind == "register":
            key = base_name(inst)
            if key in self.new_registers:
                return self.new_registers[key]["pins"][pin]
            layout_inst = self.layout.registers.get(key)
            if layout_inst is None:
                sys.exit(f"ECO: register {key} is not in the layout")
            net = self.layout.instances[layout_inst]["pins"].get(pin)
            if net is None:
                net = self.net_name()
                self.connects.append((layout_inst, pin, net))
                self.layout.instances[layout_inst]["pins"][pin] = net
            return net
        if kind == "macro":
            return self.layout.instances[inst]["pins"][pin]
        return None

    # Copy the cone of a new-netlist net into the layout and give its net there
    def copy_cone(self, new_net, private=False):
        if not private and new_net in self.copied:
            return self.copied[new_net]
        leaf = self.leaf_net(new_net)
        if leaf is not None:
            return leaf
        inst, pin = self.new.drivers[new_net]
        master = self.new.instances[inst]["master"]
        cell = self.new.library[master]
        name = self.cell_name("tie" if not cell["inputs"] else "gate")
        out_net = self.net_name()
        pins = {pin: out_net}
        for input_pin in cell["inputs"]:
            input_net = self.new.instances[inst]["pins"].get(input_pin)
            if input_net is not None:
                pins[input_pin] = self.copy_cone(input_net)
        self.new_cells[name] = {"master": master, "pins": pins, "source": inst}
        if not private:
            self.copied[new_net] = out_net
        return out_net

    def build(self, changed):
        self.new_registers = {}
        scan_master = {}
        for inst in self.layout.registers.values():
            master = self.layout.instances[inst]["master"]
            old_inst = self.old.registers.get(base_name(inst))
            if old_inst:
                scan_master[self.old.instances[old_inst]["master"]] = master

        # New registers: scan flops of the layout's kind
        for entry in changed:
            if entry[0] == "new_register":
                key = entry[1]
                new_inst = self.new.registers[key]
                master = self.new.instances[new_inst]["master"]
                if master not in scan_master:
                    sys.exit(f"ECO: no scan flop in the layout for {master}")
                q_net = self.net_name()
                self.new_registers[key] = {"name": new_inst, "master": scan_master[master],
                                           "pins": {"Q": q_net}, "source": new_inst}
                self.report.append(f"add register {new_inst} ({scan_master[master]})")

        # Data pins whose function changed, and the data pins of new registers
        tie_pins = defaultdict(list)
        for entry in changed:
            if entry[0] == "pin":
                owner, pin = entry[1], entry[2]
                if owner in self.new.registers:
                    new_inst = self.new.registers[owner]
                    layout_inst = self.layout.registers[owner]
                else:
                    new_inst = owner
                    layout_inst = owner
                new_net = self.new.instances[new_inst]["pins"][pin]
                if self.is_tie(new_net):
                    tie_pins[self.new.instances[self.new.drivers[new_net][0]]["master"]].append((layout_inst, pin, new_net))
                    continue
                net = self.copy_cone(new_net)
                self.connects.append((layout_inst, pin, net))
                self.layout.instances[layout_inst]["pins"][pin] = net
                self.report.append(f"reconnect {layout_inst}/{pin} to the copied cone of {new_net}")
            elif entry[0] == "new_register":
                key = entry[1]
                new_inst = self.new.registers[key]
                for pin in ("D",):
                    net = self.copy_cone(self.new.instances[new_inst]["pins"][pin])
                    self.new_registers[key]["pins"][pin] = net

        # Pins tied to a constant: one tie cell for up to MAX_FANOUT pins near each other
        for master, pins in tie_pins.items():
            remaining = sorted(pins, key=lambda item: self.layout.place_of(item[0]))
            while remaining:
                seed = self.layout.place_of(remaining[0][0])
                remaining.sort(key=lambda item: distance(self.layout.place_of(item[0]), seed))
                group, remaining = remaining[:MAX_FANOUT], remaining[MAX_FANOUT:]
                net = self.copy_cone(group[0][2], private=True)
                for layout_inst, pin, new_net in group:
                    self.connects.append((layout_inst, pin, net))
                    self.layout.instances[layout_inst]["pins"][pin] = net
                    self.report.append(f"reconnect {layout_inst}/{pin} to a {master} on {net}")

        # Clock, reset and scan enable of new and moved registers from a register of the same kind
        for entry in changed:
            if entry[0] in ("new_register", "clock"):
                key = entry[1]
                new_inst = self.new.registers[key]
                source = self.new.clock_source(new_inst)
                partners = [k for k, inst in self.new.registers.items()
                            if k != key and self.new.clock_source(inst) == source and k in self.layout.registers
                            and ("clock", k) not in changed]
                if not partners:
                    sys.exit(f"ECO: no register in the layout on the clock {source} of {key}")
                clock_nets = defaultdict(list)
                for partner in partners:
                    layout_inst = self.layout.registers[partner]
                    clock_nets[self.layout.instances[layout_inst]["pins"]["CLK"]].append(layout_inst)
                roomy = [(net, members) for net, members in clock_nets.items() if self.has_room(net)]
                if not roomy:
                    sys.exit(f"ECO: every clock net of {source} has {MAX_FANOUT} loads")
                clock_net, members = max(roomy, key=lambda item: len(item[1]))
                self.take_load(clock_net)
                place = centroid([self.layout.place_of(m) for m in members])
                reset_net = self.take_load(self.match_reset(key, new_inst, place))
                enable_net = self.take_load(self.nearest_pin(place, "SCE"))
                if entry[0] == "new_register":
                    record = self.new_registers[key]
                    record["pins"].update({"CLK": clock_net, "RESET_B": reset_net, "SCE": enable_net})
                    record["place"] = place
                else:
                    layout_inst = self.layout.registers[key]
                    for pin, net in (("CLK", clock_net), ("RESET_B", reset_net)):
                        self.connects.append((layout_inst, pin, net))
                        self.layout.instances[layout_inst]["pins"][pin] = net
                    self.moved[layout_inst] = place
                    self.report.append(f"move register {layout_inst} to the clock net {clock_net} "
                                       f"at ({place[0]:.1f}, {place[1]:.1f})")
                self.report.append(f"register {key}: clock net {clock_net}, reset net {reset_net}")

        for entry in changed:
            if entry[0] == "removed_register":
                sys.exit(f"ECO: removed register {entry[1]}: not handled by this patch")

        self.stitch(changed)
        self.place_cells()
        self.sweep()

    def is_tie(self, new_net):
        driver = self.new.drivers.get(new_net)
        if not driver or driver[0] == "port":
            return False
        cell = self.new.library.get(self.new.instances[driver[0]]["master"])
        return cell is not None and not cell["inputs"] and not cell["sequential"]

    # Reset net of the nearest layout register whose reset has the same function
    def match_reset(self, key, new_inst, place):
        wanted = self.new.values.get(self.new.instances[new_inst]["pins"].get("RESET_B"))
        candidates = []
        for other_key, other in self.new.registers.items():
            if other_key == key or other_key not in self.layout.registers:
                continue
            if self.new.values.get(self.new.instances[other]["pins"].get("RESET_B")) != wanted:
                continue
            candidates.append(self.layout.registers[other_key])
        if not candidates:
            sys.exit(f"ECO: no register in the layout with the reset of {key}")
        return self.net_with_room(candidates, "RESET_B", place)

    def nearest_pin(self, place, pin):
        return self.net_with_room(list(self.layout.registers.values()), pin, place)

    # Net on a pin of the nearest candidate that can take one more load. A full
    # net is split: a copy of its driver takes over one of its loads and then
    # drives the new ones beside it.
    def net_with_room(self, candidates, pin, place):
        ranked = []
        for inst in candidates:
            net = self.layout.instances[inst]["pins"].get(pin)
            where = self.layout.place_of(inst)
            if net is not None and where is not None:
                ranked.append((distance(where, place), net, inst))
        if not ranked:
            sys.exit(f"ECO: no layout register with pin {pin}")
        ranked.sort()
        _, net, inst = ranked[0]
        if self.has_room(net):
            return net
        driver = self.layout.drivers.get(net)
        if driver is None or driver[0] == "port":
            sys.exit(f"ECO: net {net} is full and has no cell to copy")
        master = self.layout.instances[driver[0]]["master"]
        cell = self.layout.library[master]
        if cell["outputs"].get("X") != "A":
            sys.exit(f"ECO: net {net} is full and its driver {driver[0]} is no buffer")
        name = self.cell_name("buffer")
        split_net = self.net_name()
        self.new_cells[name] = {"master": master, "pins": {"A": net, "X": split_net}, "source": driver[0]}
        self.layout.sinks[net] = [s for s in self.layout.sinks[net] if s != (inst, pin)] + [(name, "A")]
        self.layout.sinks[split_net] = [(inst, pin)]
        self.layout.instances[inst]["pins"][pin] = split_net
        self.connects.append((inst, pin, split_net))
        self.report.append(f"split {net}: {name} ({master}) drives {inst}/{pin} and the new loads")
        return split_net

    # Put each new or moved register into the chain of the nearest flop on the same clock root
    def stitch(self, changed):
        chained = []
        for entry in changed:
            if entry[0] == "clock":
                inst = self.layout.registers[entry[1]]
                self.unchain(inst)
                chained.append((inst, self.moved[inst], self.new.clock_root(self.new.registers[entry[1]])))
            elif entry[0] == "new_register":
                record = self.new_registers[entry[1]]
                chained.append((record["name"], record["place"], self.new.clock_root(record["source"])))
        taken = set()
        for inst, place, root in chained:
            best = None
            for key, layout_inst in self.layout.registers.items():
                if layout_inst in taken or layout_inst in self.moved or key not in self.new.registers:
                    continue
                if self.new.clock_root(self.new.registers[key]) != root:
                    continue
                if ".stage[0]" in key:
                    continue
                where = self.layout.place_of(layout_inst)
                d = distance(where, place)
                if best is None or d < best[0]:
                    best = (d, layout_inst)
            if best is None:
                sys.exit(f"ECO: no chain on the clock root {root} for {inst}")
            follower = best[1]
            taken.add(follower)
            self.scan_edits.append(("insert", inst, follower))
            previous = self.layout.instances[follower]["pins"]["SCD"]
            q_net = self.q_net(inst)
            self.set_pin(inst, "SCD", previous)
            self.set_pin(follower, "SCD", q_net)
            self.report.append(f"scan: {inst} placed ahead of {follower}")

    def q_net(self, inst):
        for record in self.new_registers.values():
            if record["name"] == inst:
                return record["pins"]["Q"]
        return self.layout.instances[inst]["pins"]["Q"]

    def set_pin(self, inst, pin, net):
        for record in self.new_registers.values():
            if record["name"] == inst:
                record["pins"][pin] = net
                return
        self.connects.append((inst, pin, net))
        self.layout.instances[inst]["pins"][pin] = net

    # Take a moved register out of its chain: its follower takes its scan input
    def unchain(self, inst):
        q_net = self.layout.instances[inst]["pins"]["Q"]
        scan_in = self.layout.instances[inst]["pins"]["SCD"]
        followers = [(i, p) for i, p in self.layout.sinks.get(q_net, []) if p == "SCD"]
        port_sinks = [s for s in self.layout.sinks.get(q_net, []) if s[0] == "port"]
        if port_sinks or len(followers) != 1:
            sys.exit(f"ECO: {inst} ends a chain or has {len(followers)} followers: not handled")
        follower = followers[0][0]
        self.scan_edits.append(("remove", inst, follower))
        self.connects.append((follower, "SCD", scan_in))
        self.layout.instances[follower]["pins"]["SCD"] = scan_in
        self.report.append(f"scan: {inst} taken out of its chain ahead of {follower}")

    # Place each new cell at the mean of the cells it connects to
    def place_cells(self):
        pins_of_net = defaultdict(list)
        for inst, data in self.layout.instances.items():
            for net in data["pins"].values():
                pins_of_net[net].append(inst)
        for name, data in self.new_cells.items():
            for net in data["pins"].values():
                pins_of_net[net].append(name)
        for record in self.new_registers.values():
            for net in record["pins"].values():
                pins_of_net[net].append(record["name"])
        places = {}
        for record in self.new_registers.values():
            places[record["name"]] = record["place"]
        for inst, place in self.moved.items():
            places[inst] = place
        for _ in range(20):
            for name, data in self.new_cells.items():
                points = []
                for net in data["pins"].values():
                    for other in pins_of_net[net]:
                        if other == name:
                            continue
                        point = places.get(other) or self.layout.place_of(other)
                        if point is not None:
                            points.append(point)
                places[name] = centroid(points)
        for name, data in self.new_cells.items():
            if places.get(name) is None:
                sys.exit(f"ECO: no place for {name}")
            data["place"] = places[name]

    def place_or_moved(self, inst):
        return self.moved.get(inst) or self.layout.place_of(inst)

    # Remove the logic that drives nothing any more
    def sweep(self):
        sinks = defaultdict(set)
        drivers = {}
        pins = {}
        for inst, data in self.layout.instances.items():
            pins[inst] = dict(data["pins"])
        for name, data in self.new_cells.items():
            pins[name] = dict(data["pins"])
        for record in self.new_registers.values():
            pins[record["name"]] = dict(record["pins"])
        masters = {inst: self.layout.instances[inst]["master"] for inst in self.layout.instances}
        masters.update({n: d["master"] for n, d in self.new_cells.items()})
        masters.update({r["name"]: r["master"] for r in self.new_registers.values()})
        for inst, inst_pins in pins.items():
            cell = self.layout.library.get(masters[inst])
            for pin, net in inst_pins.items():
                if is_output(cell, pin):
                    drivers[net] = inst
                else:
                    sinks[net].add((inst, pin))
        for port, kind in self.layout.ports.items():
            if kind == "output":
                sinks[port].add(("port", port))
        removed = set()
        changed = True
        while changed:
            changed = False
            for inst, inst_pins in pins.items():
                if inst in removed or inst not in self.layout.instances:
                    continue
                cell = self.layout.library.get(masters[inst])
                if cell is None or cell["sequential"] or cell["clock_gate"] or not cell["outputs"]:
                    continue
                outputs = [net for pin, net in inst_pins.items() if pin in cell["outputs"]]
                live = False
                for net in outputs:
                    for sink_inst, sink_pin in sinks[net]:
                        if sink_inst in removed:
                            continue
                        if sink_inst != "port" and masters.get(sink_inst, "").startswith("sg13g2_antenna"):
                            continue
                        live = True
                if live:
                    continue
                removed.add(inst)
                changed = True
        for inst in list(removed):
            for pin, net in pins[inst].items():
                for sink_inst, _ in sinks.get(net, []):
                    if masters.get(sink_inst, "").startswith("sg13g2_antenna") and \
                            all(s in removed or masters.get(s, "").startswith("sg13g2_antenna")
                                for s, _ in sinks[net]):
                        removed.add(sink_inst)
        self.removed = removed
        for inst in sorted(removed):
            self.report.append(f"sweep {inst} ({masters[inst]})")

    def write_tcl(self, path):
        def quote(text):
            return "{" + text + "}"

        with open(path, "w") as out:
            out.write("# Generated by flow/eco_patch.py; do not edit\n")
            out.write("set eco_nets [list \\\n")
            for net in self.new_nets:
                out.write(f"    {quote(net)} \\\n")
            out.write("]\n")
            out.write("set eco_cells [list \\\n")
            for name, data in sorted(self.new_cells.items()):
                x, y = data["place"]
                out.write(f"    [list {quote(name)} {data['master']} {x:.3f} {y:.3f}] \\\n")
            for record in self.new_registers.values():
                x, y = record["place"]
                out.write(f"    [list {quote(record['name'])} {record['master']} {x:.3f} {y:.3f}] \\\n")
            out.write("]\n")
            out.write("set eco_moves [list \\\n")
            for inst, (x, y) in sorted(self.moved.items()):
                out.write(f"    [list {quote(inst)} {x:.3f} {y:.3f}] \\\n")
            out.write("]\n")
            out.write("set eco_connects [list \\\n")
            for name, data in sorted(self.new_cells.items()):
                for pin, net in sorted(data["pins"].items()):
                    out.write(f"    [list {quote(name)} {pin} {quote(net)}] \\\n")
            for record in self.new_registers.values():
                for pin, net in sorted(record["pins"].items()):
                    out.write(f"    [list {quote(record['name'])} {pin} {quote(net)}] \\\n")
            for inst, pin, net in self.connects:
                out.write(f"    [list {quote(inst)} {pin} {quote(net)}] \\\n")
            out.write("]\n")
            out.write("set eco_removes [list \\\n")
            for inst in sorted(self.removed):
                out.write(f"    {quote(inst)} \\\n")
            out.write("]\n")


# Chains of the layout in shift order, traced from each scan input port
def trace_chains(layout):
    def source(net):
        for _ in range(64):
            driver = layout.drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "port":
                return ("port", pin)
            cell = layout.library.get(layout.instances[inst]["master"])
            if cell is not None and cell["sequential"]:
                return ("flop", inst)
            if cell is None or len(cell["inputs"]) != 1:
                return None
            net = layout.instances[inst]["pins"].get(cell["inputs"][0])
        return None

    following = {}
    for inst in layout.registers.values():
        scan_net = layout.instances[inst]["pins"].get("SCD")
        if scan_net is None:
            continue
        origin = source(scan_net)
        if origin is None:
            sys.exit(f"ECO: the scan input of {inst} traces to no flop or port")
        if origin in following:
            sys.exit(f"ECO: {origin[1]} feeds two scan inputs")
        following[origin] = inst
    chains = {}
    for origin, first in following.items():
        match = re.match(r"scan_in\[(\d+)\]$", origin[1]) if origin[0] == "port" else None
        if not match:
            continue
        chain = [first]
        while ("flop", chain[-1]) in following and len(chain) <= len(following):
            chain.append(following[("flop", chain[-1])])
        chains[int(match.group(1))] = chain
    return chains


def write_scan_report(layout, edits, base_report, out_path):
    chains = trace_chains(layout)
    planned = {}
    for line in open(base_report):
        words = line.split()
        if len(words) >= 4 and words[0] == "chain":
            planned[int(words[1])] = (words[2], int(words[3]))
    if set(planned) != set(chains):
        sys.exit(f"ECO: chains {sorted(chains)} traced, {sorted(planned)} in {base_report}")
    for index, chain in chains.items():
        if len(chain) != planned[index][1]:
            sys.exit(f"ECO: chain {index} has {len(chain)} flops in the layout, {planned[index][1]} in {base_report}")
    for kind, inst, follower in edits:
        if kind == "remove":
            for chain in chains.values():
                if inst in chain:
                    chain.remove(inst)
    for kind, inst, follower in edits:
        if kind == "insert":
            for chain in chains.values():
                if follower in chain:
                    chain.insert(chain.index(follower), inst)
    with open(out_path, "w") as out:
        for index in sorted(chains):
            chain = chains[index]
            out.write(f"chain {index} {planned[index][0]} {len(chain)} {chain[0]} {chain[-1]}\n")
            print(f"ECO: scan chain {index} ({planned[index][0]}) {planned[index][1]} -> {len(chain)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-report", required=True, help="stitching report of the start layout")
    parser.add_argument("--scan-out", required=True, help="stitching report after the change")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    print(f"ECO: {len(library)} cells read from the Liberty file")
    old = Design(args.old, library)
    new = Design(args.new, library)
    print(f"ECO: {len(old.instances)} cells before, {len(new.instances)} after synthesis of the change")
    old.simulate()
    new.simulate()
    changed, notes = compare(old, new)
    for note in notes:
        print(f"ECO: {note}")
    if not changed:
        sys.exit("ECO: the two netlists agree on every register, gate pin and output")
    layout = Layout(args.layout_netlist, args.layout_def, library)
    print(f"ECO: {len(layout.instances)} cells in the layout netlist")
    patch = Patch(old, new, layout)
    start_layout = Layout(args.layout_netlist, args.layout_def, library)
    patch.build(changed)
    write_scan_report(start_layout, patch.scan_edits, args.scan_report, args.scan_out)
    patch.write_tcl(args.tcl)
    with open(args.report, "w") as out:
        out.write("\n".join(notes + patch.report) + "\n")
    print(f"ECO: {len(patch.new_cells)} gates and {len(patch.new_registers)} registers added, "
          f"{len(patch.moved)} registers moved, {len(patch.connects)} pins reconnected, "
          f"{len(patch.removed)} cells swept")


if __name__ == "__main__":
    main()
