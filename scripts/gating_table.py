#!/usr/bin/env python3
# Register enables and clock gates by unit

import argparse
import collections
import re
import sys

HISTOGRAM_BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, None)]
ROOT_GATE = "u_clocks.u_core_gate.u_cell"
LEAF_LIMIT = 14
DEPTH_LIMIT = 6
SIGNATURE_LEAVES = 10
SIGNATURE_DEPTH = 5


def fail(message):
    print(f"gating table: FAIL {message}")
    sys.exit(1)


def bin_label(low, high):
    if high is None:
        return f"{low}+"
    return str(low) if low == high else f"{low}-{high}"


def bin_of(width):
    for low, high in HISTOGRAM_BINS:
        if width >= low and (high is None or width <= high):
            return bin_label(low, high)
    fail(f"no histogram bin for width {width}")


# Liberty functions

class Function:
    """Boolean function of a Liberty pin, evaluated on bit-parallel integers."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")

    def __init__(self, text, cell):
        self.text = text
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif symbol.strip():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.inputs = []
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"Liberty function of {cell} does not parse: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in (("op", "|"), ("op", "+")):
            self.position += 1
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == ("op", "^"):
            self.position += 1
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "&"), ("op", "*")):
                self.position += 1
                terms.append(self.parse_unary())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                terms.append(self.parse_unary())
            else:
                break
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_unary(self):
        kind, value = self.peek()
        if (kind, value) == ("op", "!"):
            self.position += 1
            return ("not", [self.parse_unary()])
        node = self.parse_atom()
        while self.peek() == ("op", "'"):
            self.position += 1
            node = ("not", [node])
        return node

    def parse_atom(self):
        kind, value = self.peek()
        self.position += 1
        if kind == "name":
            if value not in self.inputs:
                self.inputs.append(value)
            return ("pin", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.peek() != ("op", ")"):
                fail(f"unbalanced Liberty function: {self.text}")
            self.position += 1
            return node
        fail(f"unexpected token {value} in Liberty function: {self.text}")

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind, body = node
        if kind == "pin":
            return values[body]
        if kind == "const":
            return mask if body else 0
        results = [self.evaluate(values, mask, child) for child in body]
        if kind == "not":
            return ~results[0] & mask
        result = results[0]
        for other in results[1:]:
            if kind == "and":
                result &= other
            elif kind == "or":
                result |= other
            else:
                result ^= other
        return result


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            fail("unbalanced braces in Liberty")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[start:position - 1]


def read_liberty(paths):
    """Combinational output functions, and the cells that end a cone (registers, latches, cells without outputs)."""
    functions = {}
    sequential = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read Liberty {path}: {error}")
        cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text))
        if not cells:
            fail(f"no cell in Liberty {path}")
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if re.search(r"\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body):
                sequential.add(name)
                continue
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                direction = re.search(r'\n\s*direction\s*:\s*"?(\w+)', pin_body)
                if function and direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = Function(function.group(1), name)
            if len(outputs) == 1:
                functions[name] = outputs
            elif not re.search(r'direction\s*:\s*"?output', body):
                sequential.add(name)
    return functions, sequential


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(),;.{}\[\]:=])
  | (?P<other>.)
""", re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = set()
        self.aliases = {}
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "space":
                line += value.count("\n")
                continue
            if kind == "other":
                fail(f"{path}:{line}: cannot parse '{value}'")
            self.tokens.append((kind, value, line))
        self.position = 0
        self.parse()
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if isinstance(net, str):
                    self.driver.setdefault(net, []).append((name, pin))

    def error(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        fail(f"{self.path}:{line}: cannot parse, {message}")

    def take(self, value=None, kind=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.error(f"expected {value or kind}, found '{token[1]}'")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "name":
            return value
        self.error(f"expected a name, found '{value}'")

    def net(self):
        kind = self.tokens[self.position][0]
        if kind == "number":
            value = self.take()[1]
            if value in ("1'b0", "1'h0"):
                return "1'b0"
            if value in ("1'b1", "1'h1"):
                return "1'b1"
            return ("constant", value)
        if self.peek() == "{":
            self.take("{")
            parts = []
            while self.peek() != "}":
                parts.append(self.net())
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return ("concat", parts)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.take(kind="number")[1]
            if self.peek() == ":":
                self.take(":")
                low = self.take(kind="number")[1]
                self.take("]")
                return ("range", name, high, low)
            self.take("]")
            name = f"{name}[{high}]"
        return name

    def parse(self):
        self.take("module")
        self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.error("no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                if not isinstance(left, str) or not isinstance(right, str):
                    self.error("assign of more than one bit")
                self.aliases[left] = right
            else:
                self.instance()
        if self.position != len(self.tokens):
            self.error("text after endmodule")

    def declaration(self):
        kind = self.take()[1]
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            self.take(":")
            low = int(self.take(kind="number")[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.identifier()
            if kind != "wire":
                if width:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek() != ")":
                pins[pin] = self.net()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            self.error(f"instance {name} twice")
        self.cells[name] = (master, pins)


# Enable analysis

class Analysis:
    def __init__(self, netlist, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        unknown = sorted({master for master, _ in netlist.cells.values()
                          if master not in functions and master not in sequential and master.startswith("sg13g2_")})
        self.unknown_masters = unknown

    def resolve(self, net):
        seen = set()
        while isinstance(net, str) and net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def combinational_driver(self, net):
        """Cell and output function of a net's driver, or None for a leaf."""
        net = self.resolve(net)
        drivers = self.netlist.driver.get(net, [])
        for name, pin in drivers:
            master, pins = self.netlist.cells[name]
            outputs = self.functions.get(master)
            if outputs and pin in outputs:
                return name, outputs[pin], pins
        return None

    def canonical(self, net):
        """Follow buffers and inverters back to their source, with the inversion count."""
        inverted = 0
        net = self.resolve(net)
        for _ in range(64):
            driver = self.combinational_driver(net)
            if not driver:
                break
            _, function, pins = driver
            if function.text.replace(" ", "") in ("A", "(A)") and "A" in pins:
                net = self.resolve(pins["A"])
            elif re.fullmatch(r"!\(?A\)?|\(!A\)|A'", function.text.replace(" ", "")) and "A" in pins:
                net = self.resolve(pins["A"])
                inverted ^= 1
            else:
                break
        return net, inverted

    def cone(self, root, stop, leaf_limit, depth_limit):
        """Gates between root and its leaves, in breadth-first order, and the leaves."""
        order = []
        gates = {}
        leaves = []
        depth = {root: 0}
        queue = collections.deque([root])
        while queue:
            net = queue.popleft()
            if net in gates or net in leaves:
                continue
            driver = None if net in stop or net in ("1'b0", "1'b1") else self.combinational_driver(net)
            if driver:
                _, function, pins = driver
                inputs = [self.resolve(pins.get(pin)) for pin in function.inputs]
                if any(not isinstance(value, str) for value in inputs):
                    driver = None
                else:
                    new = {value for value in inputs if value not in gates and value not in leaves and value not in queue}
                    if depth[net] >= depth_limit or len(leaves) + len(queue) + len(new) > leaf_limit:
                        driver = None
            if not driver:
                if net not in ("1'b0", "1'b1"):
                    leaves.append(net)
                continue
            gates[net] = (function, dict(zip(function.inputs, inputs)))
            order.append(net)
            for value in inputs:
                if value not in depth:
                    depth[value] = depth[net] + 1
                    queue.append(value)
        return order, gates, leaves, depth

    def evaluate(self, order, gates, leaves):
        count = len(leaves)
        size = 1 << count
        mask = (1 << size) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            pattern = 0
            for start in range(0, size, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            values[leaf] = pattern

        def value(net):
            if net in values:
                return values[net]
            function, inputs = gates[net]
            values[net] = function.evaluate({pin: value(source) for pin, source in inputs.items()}, mask)
            return values[net]

        for net in reversed(order):
            value(net)
        return values, mask

    def signature(self, net):
        """Truth table of a net over its own leaves, so that copies of one enable compare equal."""
        order, gates, leaves, _ = self.cone(net, set(), SIGNATURE_LEAVES, SIGNATURE_DEPTH)
        leaves = sorted(leaves)
        values, _ = self.evaluate(order, gates, leaves)
        return tuple(leaves), values[net]

    def enable_candidates(self, data, output):
        """Enables that force D to hold Q: single nets, and the hold condition as a function of its leaves."""
        order, gates, leaves, depth = self.cone(data, {output}, LEAF_LIMIT, DEPTH_LIMIT)
        if output not in leaves:
            return None
        values, mask = self.evaluate(order, gates, leaves)
        follows = ~(values[data] ^ values[output]) & mask
        if follows == mask:
            return "always"
        size = mask.bit_length()

        # Hold states: D follows Q for both values of Q
        state = values[output]
        step = 1 << leaves.index(output)
        low = ~state & mask
        hold = ~values[data] & low & ((values[data] >> step) & low)
        hold |= hold << step
        if hold == 0:
            return []
        candidates = []
        for net in order + leaves:
            if net == output:
                continue
            for level in (0, 1):
                states = values[net] if level else ~values[net] & mask
                if states == 0 or states == mask or states & ~hold:
                    continue
                candidates.append((("net", net, level), bin(states).count("1") / size, depth.get(net, 0)))

        # Enable function over the sources of its leaves
        enable = ~hold & mask
        support = []
        for index, leaf in enumerate(leaves):
            if leaf == output:
                continue
            block = 1 << index
            zero = values[leaf] ^ mask
            if (enable ^ (enable >> block)) & zero & ((1 << (size - block)) - 1) if block < size else 0:
                support.append((index, leaf))
        sources = {}
        for index, leaf in support:
            root, inverted = self.canonical(leaf)
            sources.setdefault(root, []).append((index, inverted))
        roots = sorted(sources)
        table = 0
        consistent = True
        for assignment in range(1 << len(roots)):
            position = 0
            for bit, root in enumerate(roots):
                for index, inverted in sources[root]:
                    position |= (((assignment >> bit) & 1) ^ inverted) << index
            table |= ((enable >> position) & 1) << assignment
        if len(roots) <= 16:
            share = bin(hold).count("1") / size
            candidates.append((("function", tuple(roots), table), share, 99))
        return candidates


def or_literals(roots, table):
    """Literals of an enable that is an OR of literals, else None."""
    size = 1 << len(roots)
    hold = [assignment for assignment in range(size) if not (table >> assignment) & 1]
    if len(hold) != 1:
        return None
    return [(root, 1 - ((hold[0] >> bit) & 1)) for bit, root in enumerate(roots)]


def read_record(path):
    registers = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read register record {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot parse, {len(fields)} columns")
        source, fate, instance, pin, polarity, detail = fields
        if fate == "removed":
            continue
        if fate != "kept":
            fail(f"{path}:{number}: cannot parse, fate '{fate}'")
        tag = re.search(r"\$_(S?DFFE?)_([A-Z0-9]+)_$", instance)
        if not tag:
            fail(f"{path}:{number}: cannot parse, instance '{instance}' has no register tag")
        gate = None
        if detail.startswith("behind the clock gate "):
            gate = detail[len("behind the clock gate "):]
        elif detail != "-":
            fail(f"{path}:{number}: cannot parse, detail '{detail}'")
        registers.append({
            "source": source,
            "instance": instance,
            "unit": source.split(".")[0],
            "enable": "E" in tag.group(1),
            "gate": gate,
        })
    if not registers:
        fail(f"no register in {path}")
    return registers


def vector_of(source):
    return re.sub(r"\[\d+\]$", "", source)


def main():
    parser = argparse.ArgumentParser(description="Registers, enables and clock gates by unit")
    parser.add_argument("netlist")
    parser.add_argument("record", help="register record of the synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--groups", help="write the register to group table here")
    arguments = parser.parse_args()

    print(f"gating table: netlist {arguments.netlist}")
    functions, sequential = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    analysis = Analysis(netlist, functions, sequential)
    if analysis.unknown_masters:
        fail(f"cells without a Liberty function: {' '.join(analysis.unknown_masters)}")
    registers = read_record(arguments.record)
    print(f"gating table: {len(netlist.cells)} instances, {len(registers)} registers in the record")

    # Find each register and its clock gate
    gate_enable = {}
    for name, (master, pins) in netlist.cells.items():
        if "GATE" in pins and "GCLK" in pins:
            gate_enable[name] = pins["GATE"]
    gate_outputs = {pins["GCLK"]: name for name, (master, pins) in netlist.cells.items() if "GCLK" in pins}
    for register in registers:
        cell = netlist.cells.get(register["instance"])
        if not cell:
            fail(f"register {register['instance']} of the record is not in the netlist")
        master, pins = cell
        if master not in sequential or "D" not in pins or "Q" not in pins or "CLK" not in pins:
            fail(f"register {register['instance']} is a {master} without D, Q and CLK")
        register["master"] = master
        register["pins"] = pins
        clock, _ = analysis.canonical(pins["CLK"])
        register["traced_gate"] = gate_outputs.get(clock)
        if register["gate"] and register["gate"] not in gate_enable:
            fail(f"gate {register['gate']} of {register['instance']} is not in the netlist")

    # Collect the candidate enables
    signatures = {}

    def key_of(candidate):
        if candidate[0] == "function":
            return candidate
        _, net, level = candidate
        source, inverted = analysis.canonical(net)
        if source not in signatures:
            signatures[source] = analysis.signature(source)
        return ("net", signatures[source], level ^ inverted)

    enabled = [register for register in registers if register["enable"]]
    print(f"gating table: tracing the enables of {len(enabled)} registers")
    key_users = collections.Counter()
    for register in enabled:
        pins = register["pins"]
        candidates = analysis.enable_candidates(analysis.resolve(pins["D"]), analysis.resolve(pins["Q"]))
        register["candidates"] = []
        gate = register["gate"]
        if candidates is None or candidates == "always":
            if gate and gate != ROOT_GATE:
                register["form"] = "clock gate alone"
                net = gate_enable[gate]
                register["candidates"] = [(key_of(("net", net, 0)), ("net", net, 0), 1.0, 0)]
            elif candidates is None:
                register["form"] = "no path from Q to D"
            else:
                register["form"] = "D equal to Q"
        elif not candidates:
            register["form"] = "no state holds Q"
        else:
            seen = set()
            for candidate, share, depth in candidates:
                key = key_of(candidate)
                if key in seen:
                    continue
                seen.add(key)
                register["candidates"].append((key, candidate, share, depth))
            best = max(register["candidates"], key=lambda entry: (entry[2], entry[1][0] == "net"))
            register["form"] = "one enable net" if best[1][0] == "net" else "enable spread over several nets"
        for key in {candidate[0] for candidate in register["candidates"]}:
            key_users[key] += 1

    # Choose one enable per register
    vectors = collections.defaultdict(list)
    for register in enabled:
        vectors[vector_of(register["source"])].append(register)
    for members in vectors.values():
        common = None
        for register in members:
            keys = {candidate[0] for candidate in register["candidates"]}
            common = keys if common is None else common & keys
        for register in members:
            if not register["candidates"]:
                register["choice"] = None
                continue
            ranked = sorted(register["candidates"], key=lambda entry: (-entry[2], entry[1][0] != "net", -entry[3]))
            choice = ranked[0]
            if key_users[choice[0]] == 1 and common:
                shared = [candidate for candidate in ranked if candidate[0] in common]
                if shared:
                    choice = shared[0]
            register["choice"] = choice

    # Merge spread enables by vector
    # A hold condition spread over several nets is keyed by its leaves, which
    # differ bit by bit where the cone was cut, so the bits of one vector with
    # such an enable are taken as one group.
    for register in enabled:
        choice = register.get("choice")
        if choice and choice[1][0] == "function":
            vector = ("vector", register["unit"], vector_of(register["source"]))
            register["choice"] = (vector, choice[1], choice[2], choice[3])

    # Form the groups
    groups = collections.defaultdict(list)
    for register in enabled:
        if register["choice"]:
            groups[register["choice"][0]].append(register)
    group_names = {}
    for index, (key, members) in enumerate(sorted(groups.items(), key=lambda item: (-len(item[1]), item[1][0]["source"]))):
        group_names[key] = f"g{index}"

    # Count by unit
    units = sorted({register["unit"] for register in registers})
    table = {unit: collections.Counter() for unit in units}
    for register in registers:
        row = table[register["unit"]]
        row["registers"] += 1
        row["enabled"] += register["enable"]
        if register["gate"] and register["gate"] != ROOT_GATE:
            row["gated"] += 1
        if register["traced_gate"] and register["traced_gate"] != ROOT_GATE:
            row["traced"] += 1
        if register["enable"] and not register.get("choice"):
            row["unclassified"] += 1
    for key, members in groups.items():
        unit_counts = collections.Counter(register["unit"] for register in members)
        for unit, width in unit_counts.items():
            table[unit]["group " + bin_of(width)] += 1
            table[unit]["groups"] += 1
    mismatched = sum(1 for register in registers
                     if (register["gate"] or None) != (register["traced_gate"] if register["traced_gate"] else None))
    if mismatched:
        fail(f"{mismatched} registers sit behind another gate in the netlist than in the record")

    labels = [bin_label(low, high) for low, high in HISTOGRAM_BINS]
    header = f"{'unit':<16}{'registers':>10}{'enabled':>9}{'gated':>7}{'groups':>8}" + \
        "".join(f"{label:>7}" for label in labels) + f"{'unclassified':>14}"
    print(header)
    total = collections.Counter()
    for unit in units:
        row = table[unit]
        total.update(row)
        print(f"{unit:<16}{row['registers']:>10}{row['enabled']:>9}{row['gated']:>7}{row['groups']:>8}" +
              "".join(f"{row['group ' + label]:>7}" for label in labels) + f"{row['unclassified']:>14}")
    print(f"{'total':<16}{total['registers']:>10}{total['enabled']:>9}{total['gated']:>7}{total['groups']:>8}" +
          "".join(f"{total['group ' + label]:>7}" for label in labels) + f"{total['unclassified']:>14}")

    forms = collections.Counter(register["form"] for register in enabled)
    for form, count in sorted(forms.items()):
        print(f"gating table: {count} enabled registers by {form}")
    chosen_shared = sum(1 for register in enabled if register.get("choice") and register["choice"] != sorted(
        register["candidates"], key=lambda entry: (-entry[2], entry[1][0] != "net", -entry[3]))[0])
    print(f"gating table: {chosen_shared} registers take their vector's shared enable over a finer one of their own")
    print(f"gating table: {len(groups)} groups, {sum(len(members) for members in groups.values())} registers in them, "
          f"{total['unclassified']} enabled registers in no group")
    unclassified = [register for register in enabled if not register.get("choice")]
    for register in unclassified[:10]:
        print(f"gating table: no group for {register['instance']} ({register['form']})")

    if arguments.groups:
        with open(arguments.groups, "w") as output:
            output.write("unit\tinstance\tmaster\tgroup\twidth\tenable\tform\tclock_net\tgate\n")
            for register in registers:
                choice = register.get("choice")
                if choice:
                    candidate = choice[1]
                    if candidate[0] == "net":
                        enable = f"net {candidate[1]} hold {candidate[2]}"
                    else:
                        literals = or_literals(candidate[1], candidate[2])
                        if literals:
                            enable = "or " + " ".join(f"{root}={level}" for root, level in literals)
                        else:
                            enable = f"function {' '.join(candidate[1])} table {candidate[2]:x}"
                else:
                    enable = "-"
                output.write("\t".join(str(field) for field in (
                    register["unit"], register["instance"], register["master"],
                    group_names[choice[0]] if choice else "-", len(groups[choice[0]]) if choice else 0,
                    enable, register.get("form") or "-", analysis.resolve(register["pins"]["CLK"]),
                    register["gate"] or "-")) + "\n")
        print(f"gating table: groups in {arguments.groups}")


if __name__ == "__main__":
    main()
