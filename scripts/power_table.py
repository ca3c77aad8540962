#!/usr/bin/env python3
"""Power of a final netlist by class and by unit, from the reports of power_split.tcl."""

import argparse
import collections
import csv
import os
import re
import sys

CLASSES = ["clock", "register", "logic", "macro"]
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(%s)\s+(%s)\s+(%s)\s+(%s)" % ((NUMBER,) * 4))
INSTANCE_LINE = re.compile(r"^\s*(%s)\s+(%s)\s+(%s)\s+(%s)\s+(\S+)\s*$" % ((NUMBER,) * 4))
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
VERILOG_PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
UNIT_NAMES = {"u_regs": "u_regs, u_ring", "u_ring": "u_regs, u_ring"}
# Tolerance of the sum of the instances against the design's total
SUM_TOLERANCE = 1e-3


def fail(message):
    sys.exit("power table: FAIL " + message)


def plain(name):
    return name.replace("\\", "").strip()


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = GROUP_LINE.match(line)
            if match:
                groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    for name in ["Macro", "Total"]:
        if name not in groups:
            fail("no %s line in %s" % (name, path))
    return groups


def read_instances(path):
    power = {}
    body = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("----"):
                body = True
                continue
            if not body or not line.strip():
                continue
            match = INSTANCE_LINE.match(line)
            if not match:
                fail("%s:%d: cannot parse %r" % (path, number, line.rstrip()))
            power[plain(match.group(5))] = [float(value) for value in match.groups()[:4]]
    if not power:
        fail("no instance lines in " + path)
    return power


def read_classes(path):
    classes = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            if row["class"] not in CLASSES:
                fail("unknown class %s of %s in %s" % (row["class"], row["instance"], path))
            classes[plain(row["instance"])] = (row["cell"], row["class"])
    if not classes:
        fail("no instances in " + path)
    return classes


def read_outputs(lef_files):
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


def read_netlist(path):
    text = open(path).read()
    start = text.find("module")
    if start < 0:
        fail("no module in " + path)
    body = text[text.index(";", start) + 1:]
    cells = {}
    for master, name, pins in VERILOG_INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, nets in VERILOG_PIN.findall(pins):
            connections[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        cells[plain(name)] = (master, connections)
    if not cells:
        fail("no cells in " + path)
    return cells


def read_window(path):
    window = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                fail("%s: cannot parse %r" % (path, line.rstrip()))
            window[words[0]] = float(words[1])
    for name in ["duration_ns", "running_ns", "period_ns"]:
        if name not in window:
            fail("no %s in %s" % (name, path))
    return window


def compare(folders):
    tables = []
    for folder in folders:
        path = os.path.join(folder, "split.csv")
        if not os.path.isfile(path):
            fail("missing table " + path)
        with open(path) as handle:
            rows = {row["row"]: row for row in csv.DictReader(handle)}
        if "total" not in rows or "leakage_mw" not in rows["total"]:
            fail("no total row with leakage in " + path)
        tables.append((os.path.basename(os.path.normpath(folder)), rows))
    names = []
    for _, rows in tables:
        names += [name for name in rows if name not in names and name != "total"]
    names = sorted(names, key=lambda name: (not name.startswith("u_"), name))
    width = max(len(name) for name in names + ["energy of the run (nJ)"]) + 2
    columns = max(12, max(len(label) for label, _ in tables) + 2)
    print("%-*s" % (width, "mW") + "".join("%*s" % (columns, label) for label, _ in tables))
    for name in names:
        print("%-*s" % (width, name) + "".join(
            "%*.4f" % (columns, float(rows[name]["total_mw"])) if name in rows else "%*s" % (columns, "-")
            for _, rows in tables))
    for kind in CLASSES:
        print("%-*s" % (width, kind + " (all units)") + "".join(
            "%*.4f" % (columns, float(rows["total"][kind + "_mw"])) for _, rows in tables))
    print("%-*s" % (width, "leakage (in the above)") + "".join(
        "%*.4f" % (columns, float(rows["total"]["leakage_mw"])) for _, rows in tables))
    print("%-*s" % (width, "total") + "".join(
        "%*.4f" % (columns, float(rows["total"]["total_mw"])) for _, rows in tables))
    print("%-*s" % (width, "activity window (us)") + "".join(
        "%*.3f" % (columns, float(rows["total"]["duration_ns"]) / 1e3) for _, rows in tables))
    print("%-*s" % (width, "energy of the run (nJ)") + "".join(
        "%*.1f" % (columns, float(rows["total"]["total_mw"]) * float(rows["total"]["duration_ns"]) * 1e-3)
        for _, rows in tables))


def unit_of_name(name):
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("reset_"):
        return "reset trees"
    if "." in name:
        unit = name.split(".", 1)[0]
        return UNIT_NAMES.get(unit, unit)
    return None


def assign_units(cells, classes, outputs):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, nets in connections.items():
            for net in nets:
                if "'b" in net:
                    continue
                if pin in outputs.get(master, ()):
                    driver[net] = name
                else:
                    loads[net].append(name)

    # Give named cells their unit, and the clock tree and tie cells their rows
    unit = {}
    for name, (master, _) in cells.items():
        named = unit_of_name(name)
        if named:
            unit[name] = named
        elif classes.get(name, ("", ""))[1] == "clock" and "lgcp" not in master:
            unit[name] = "clock tree"
        elif master.startswith("sg13g2_tie"):
            unit[name] = "tie cells"

    # Give each other gate the unit of the nearest named cell that it feeds
    queue = collections.deque(name for name in cells if unit.get(name) and unit_of_name(name))
    while queue:
        name = queue.popleft()
        master, connections = cells[name]
        for pin, nets in connections.items():
            if pin in outputs.get(master, ()):
                continue
            for net in nets:
                source = driver.get(net)
                if source and source not in unit:
                    unit[source] = unit[name]
                    queue.append(source)

    # Give what is left, such as clock gates, the unit of most of its loads
    for name, (master, connections) in cells.items():
        if name in unit:
            continue
        found = collections.Counter()
        for pin, nets in connections.items():
            if pin in outputs.get(master, ()):
                for net in nets:
                    found.update(unit[load] for load in loads[net] if load in unit)
        unit[name] = found.most_common(1)[0][0] if found else "ports and top level"
    return unit


def write_tables(rows, header_note, path_stem):
    columns = CLASSES + ["total", "cells"]
    with open(path_stem + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["row"] + [column + ("" if column == "cells" else "_mw") for column in columns]
                        + ["leakage_mw", "duration_ns"])
        for name, values in rows:
            writer.writerow([name] + ["%.6f" % values[column] if column != "cells" else values[column]
                                      for column in columns]
                            + ["%.6f" % values[column] if column in values else "" for column in
                               ["leakage", "duration_ns"]])
    with open(path_stem + ".txt", "w") as handle:
        handle.write(header_note + "\n")
        width = max(len(name) for name, _ in rows) + 2
        handle.write("%-*s" % (width, "mW") + "".join("%11s" % column for column in columns) + "\n")
        for name, values in rows:
            handle.write("%-*s" % (width, name)
                         + "".join("%11.4f" % values[column] for column in columns[:-1])
                         + "%11d" % values["cells"] + "\n")
    print(open(path_stem + ".txt").read(), end="")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--compare":
        if len(sys.argv) < 3:
            fail("--compare takes the folders of split tables")
        compare(sys.argv[2:])
        return

    parser = argparse.ArgumentParser(description=__doc__, epilog="--compare FOLDER...: the totals of split tables side by side")
    parser.add_argument("reports", help="folder of the reports of power_split.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    for name in ["groups.rpt", "instances.rpt", "classes.tsv", "annotation.rpt", "window.tsv"]:
        if not os.path.isfile(os.path.join(args.reports, name)):
            fail("missing report " + os.path.join(args.reports, name))
    for path in [args.netlist] + args.lef:
        if not os.path.isfile(path):
            fail("missing file " + path)

    groups = read_groups(os.path.join(args.reports, "groups.rpt"))
    power = read_instances(os.path.join(args.reports, "instances.rpt"))
    classes = read_classes(os.path.join(args.reports, "classes.tsv"))
    cells = read_netlist(args.netlist)

    # Check that the three views name the same instances
    missing = set(classes) ^ set(power)
    if missing:
        fail("%d instances differ between the class list and the power report, such as %s"
             % (len(missing), sorted(missing)[0]))
    missing = set(classes) ^ set(cells)
    if missing:
        fail("%d instances differ between the class list and the netlist, such as %s"
             % (len(missing), sorted(missing)[0]))

    # Check the instances against the design's total and its macros
    by_class = collections.defaultdict(float)
    for name, (cell, kind) in classes.items():
        by_class[kind] += power[name][3]
    scale = max(groups["Total"][3], 1e-12)
    for label, found, expected in [("all", sum(by_class.values()), groups["Total"][3]),
                                   ("macro", by_class["macro"], groups["Macro"][3])]:
        if abs(found - expected) > SUM_TOLERANCE * scale:
            fail("%s instances sum to %.6g W, the design's report gives %.6g W" % (label, found, expected))
    print("power table: instances agree with the design's total, %.6f mW" % (groups["Total"][3] * 1e3))

    # Sum by unit and class
    unit = assign_units(cells, classes, read_outputs(args.lef))
    table = collections.defaultdict(lambda: dict({kind: 0.0 for kind in CLASSES}, total=0.0, cells=0))
    for name, (cell, kind) in classes.items():
        row = table[unit[name]]
        row[kind] += power[name][3] * 1e3
        row["total"] += power[name][3] * 1e3
        row["cells"] += 1
    order = sorted(table, key=lambda name: (not name.startswith("u_"), name))
    total = dict({kind: sum(table[name][kind] for name in table) for kind in CLASSES},
                 total=sum(table[name]["total"] for name in table), cells=len(classes))
    rows = [(name, table[name]) for name in order] + [("total", total)]

    window = read_window(os.path.join(args.reports, "window.tsv"))
    internal, switching, leakage = (groups["Total"][index] * 1e3 for index in range(3))
    note = ("%s: total %.4f mW, internal %.4f, switching %.4f, leakage %.4f (estimate, typical corner)\n"
            "%s: %.3f us of activity, clk_core runs %.3f us at %s ns, energy %.1f nJ"
            % (args.label or args.reports, groups["Total"][3] * 1e3, internal, switching, leakage,
               args.label or args.reports, window["duration_ns"] / 1e3, window["running_ns"] / 1e3,
               window["period_ns"], groups["Total"][3] * window["duration_ns"]))
    total["leakage"] = leakage
    total["duration_ns"] = window["duration_ns"]
    write_tables(rows, note, os.path.join(args.reports, "split"))


if __name__ == "__main__":
    main()
