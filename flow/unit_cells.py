#!/usr/bin/env python3
"""Logic cells of a flat netlist by design unit, or by register group within one unit."""

import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|\w*lgcp)")
BUFFER = re.compile(r"^sg13g2_(buf|tie|clkbuf)")
MACRO = re.compile(r"^RM_")


def read_directions(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[macro].add(pin)
    return outputs


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "top"


def group_of(name):
    name = name.lstrip("\\").split("$", 1)[0].strip()
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                     "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")])
    parser.add_argument("--unit", help="list the logic cells of this unit by register group")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    text = open(args.netlist).read()
    body = text[text.index(";", text.index("module")) + 1:]

    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if not net:
                continue
            if pin in outputs.get(master, ()):
                driver[net] = name
            else:
                loads[net].append(name)
    if not cells:
        sys.exit("No cells found in " + args.netlist)

    # Give each gate the nearest register or macro that it feeds
    owner = {}
    queue = collections.deque()
    for name, (master, connections) in cells.items():
        if "." in name:
            owner[name] = name
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                continue
            source = driver.get(net)
            if source and source not in owner:
                owner[source] = owner[name]
                queue.append(source)
    unit = {name: unit_of(seed) for name, seed in owner.items()}
    group = {name: group_of(seed) for name, seed in owner.items()}

    # Give what is left, such as inferred clock gates, the unit and group of most of its loads
    for name, (master, connections) in cells.items():
        if name in unit:
            continue
        found = collections.Counter()
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                found.update(owner[load] for load in loads[net] if load in owner)
        units = collections.Counter()
        for seed, count in found.items():
            units[unit_of(seed)] += count
        unit[name] = units.most_common(1)[0][0] if units else "top"
        seeds = [seed for seed, _ in found.most_common() if unit_of(seed) == unit[name]]
        group[name] = group_of(seeds[0]) if seeds else unit[name]

    # Count by unit, or by register group within one unit
    label = unit
    if args.unit:
        label = {name: group[name] for name in cells if unit[name] == args.unit}
        if not label:
            sys.exit("No cells of unit " + args.unit + " in " + args.netlist)
    counts = collections.defaultdict(collections.Counter)
    for name, (master, _) in cells.items():
        if name not in label:
            continue
        if MACRO.match(master):
            kind = "macros"
        elif BUFFER.match(master):
            kind = "buffers"
        elif SEQUENTIAL.match(master):
            kind = "registers" if "lgcp" not in master else "clock_gates"
            counts[label[name]]["logic"] += 1
        else:
            kind = "gates"
            counts[label[name]]["logic"] += 1
        counts[label[name]][kind] += 1

    columns = ["logic", "registers", "clock_gates", "gates", "buffers", "macros"]
    width = max(20, max(len(name) for name in counts) + 2)
    print("%-*s" % (width, "group" if args.unit else "unit") + "".join("%12s" % column for column in columns))
    total = collections.Counter()
    for name in sorted(counts):
        total.update(counts[name])
        print("%-*s" % (width, name) + "".join("%12d" % counts[name][column] for column in columns))
    print("%-*s" % (width, "total") + "".join("%12d" % total[column] for column in columns))


if __name__ == "__main__":
    main()
