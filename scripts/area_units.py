#!/usr/bin/env python3
"""Standard-cell area of a DEF or a flat netlist by design unit and kind of cell."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KINDS = ["registers", "clock_gates", "logic", "buffers_inverters", "hold_delay"]
APART = ["tie", "tap", "fill", "antenna", "spare"]


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                if words[1] in ("OUTPUT", "INOUT"):
                    outputs[macro].add(pin)
    return sizes, outputs


def read_verilog(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    nets = collections.defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.replace("\\", "").strip()
        cells[name] = master
        for pin, net in PIN.findall(pins):
            if net.strip():
                nets[net.strip()].append((name, pin))
    if not cells:
        sys.exit(f"Area: FAIL no cells in {path}")
    return cells, list(nets.values())


def read_def(path):
    if path.endswith(".v"):
        return read_verilog(path)
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"Area: FAIL no COMPONENTS in {path}")
    cells = dict((name.replace("\\", ""), master) for name, master in
                 re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"Area: FAIL no NETS in {path}")
    connections = []
    for body in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        head = body.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        connections.append([(inst, pin) for inst, pin in pins if inst != "PIN"])
    return cells, connections


def kind_of(name, master):
    if master.startswith("RM_"):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"sg13g2_(fill|decap)", master) or name.startswith("FILLER"):
        return "fill"
    if name.startswith("TAP_") or "tap" in master:
        return "tap"
    if "antenna" in master:
        return "antenna"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if "lgcp" in master:
        return "clock_gates"
    if re.match(r"sg13g2_s?df", master):
        return "registers"
    if re.match(r"sg13g2_dly", master):
        return "hold_delay"
    if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master):
        return "buffers_inverters"
    return "logic"


def unit_of(name):
    if name.startswith(("clkbuf_", "clkload")):
        return "clock_tree"
    if name.startswith("reset_"):
        return "reset_tree"
    return name.split(".", 1)[0] if "." in name else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    cells, connections = read_def(args.def_file)
    print(f"Area: {len(cells)} cells and {len(connections)} nets in {args.def_file}")
    missing = sorted({master for master in cells.values() if master not in sizes})
    if missing:
        sys.exit(f"Area: FAIL no LEF size for {', '.join(missing[:5])}")

    # Index drivers and loads of each net
    driver_of_input = collections.defaultdict(list)
    loads_of_output = collections.defaultdict(list)
    for pins in connections:
        drivers = [inst for inst, pin in pins if inst in cells and pin in outputs.get(cells[inst], ())]
        loads = [inst for inst, pin in pins if inst in cells and pin not in outputs.get(cells[inst], ())]
        for load in loads:
            driver_of_input[load].extend(drivers)
        for source in drivers:
            loads_of_output[source].extend(loads)

    # Give each unnamed cell the unit of the nearest named cell that it feeds
    unit = {name: unit_of(name) for name in cells if unit_of(name)}
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        if unit[name] in ("clock_tree", "reset_tree"):
            continue
        for source in driver_of_input.get(name, ()):
            if source not in unit:
                unit[source] = unit[name]
                queue.append(source)

    # Give what is left the unit of most of its loads, then of its drivers
    for name in cells:
        if name in unit:
            continue
        found = collections.Counter(unit[load] for load in loads_of_output.get(name, ()) if load in unit)
        if not found:
            found = collections.Counter(unit[source] for source in driver_of_input.get(name, ()) if source in unit)
        unit[name] = found.most_common(1)[0][0] if found else "top"

    # Sum the area by unit and kind
    area = collections.defaultdict(collections.Counter)
    apart = collections.Counter()
    for name, master in cells.items():
        kind = kind_of(name, master)
        if kind == "macro":
            continue
        if kind in APART:
            apart[kind] += sizes[master]
        else:
            area[unit[name]][kind] += sizes[master]

    width = max(len(name) for name in area) + 2
    print("%-*s" % (width, "unit") + "".join("%19s" % kind for kind in KINDS) + "%12s" % "total")
    total = collections.Counter()
    for name in sorted(area):
        total.update(area[name])
        print("%-*s" % (width, name) + "".join("%19.1f" % area[name][kind] for kind in KINDS)
              + "%12.1f" % sum(area[name].values()))
    print("%-*s" % (width, "total") + "".join("%19.1f" % total[kind] for kind in KINDS)
          + "%12.1f" % sum(total.values()))
    print("apart: " + ", ".join(f"{kind} {apart[kind]:.1f}" for kind in APART)
          + f", all cells {sum(total.values()) + sum(apart.values()):.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
