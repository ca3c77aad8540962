#!/usr/bin/env python3
"""Logic cells of a flat netlist by design unit."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                     "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")])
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

    # Give each gate the unit of the nearest register or macro that it feeds
    unit = {}
    queue = collections.deque()
    for name, (master, connections) in cells.items():
        if "." in name:
            unit[name] = unit_of(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                continue
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)

    # Give what is left, such as inferred clock gates, the unit of most of its loads
    for name, (master, connections) in cells.items():
        if name in unit:
            continue
        found = collections.Counter()
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                found.update(unit[load] for load in loads[net] if load in unit)
        unit[name] = found.most_common(1)[0][0] if found else "top"

    counts = collections.defaultdict(collections.Counter)
    for name, (master, _) in cells.items():
        if MACRO.match(master):
            kind = "macros"
        elif BUFFER.match(master):
            kind = "buffers"
        elif SEQUENTIAL.match(master):
            kind = "registers" if "lgcp" not in master else "clock_gates"
            counts[unit[name]]["logic"] += 1
        else:
            kind = "gates"
            counts[unit[name]]["logic"] += 1
        counts[unit[name]][kind] += 1

    columns = ["logic", "registers", "clock_gates", "gates", "buffers", "macros"]
    print("%-20s" % "unit" + "".join("%12s" % column for column in columns))
    total = collections.Counter()
    for name in sorted(counts):
        total.update(counts[name])
        print("%-20s" % name + "".join("%12d" % counts[name][column] for column in columns))
    print("%-20s" % "total" + "".join("%12d" % total[column] for column in columns))


if __name__ == "__main__":
    main()
