#!/usr/bin/env python3
"""Grade timing tables"""

import argparse
import sys
from collections import defaultdict

FIELDS = {
    "run": 6,
    "worst": 5,
    "class": 11,
    "failing": 5,
    "crossing": 14,
    "crossing_path": 7,
    "sram_pin": 15,
    "end": 1,
}
ORDER = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


class Unreadable(Exception):
    pass


def read_run(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("run\t"):
        raise Unreadable(f"{path}: no run line at the top")
    if lines[-1] != "end":
        raise Unreadable(f"{path}: no end line, the run stopped early")
    rows = defaultdict(list)
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:80]}")
        rows[kind].append(fields[1:])
    mode, corner = rows["run"][0][0], rows["run"][0][1]
    for kind in ("worst", "failing"):
        sides = sorted(row[2] for row in rows[kind])
        if sides != ["max", "min"]:
            raise Unreadable(f"{path}: {kind} lines for {sides}, not for max and min")
    if not rows["crossing"]:
        raise Unreadable(f"{path}: no crossing line")
    if mode == "func" and not rows["sram_pin"]:
        raise Unreadable(f"{path}: no SRAM line")
    for kind, fields in rows.items():
        for row in fields:
            if kind != "run" and kind != "end" and (row[0], row[1]) != (mode, corner):
                raise Unreadable(f"{path}: a {kind} line of {row[0]} {row[1]} in the {mode} {corner} run")
    return (mode, corner), rows


def number(text):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"not a number: {text}")


def list_table(title, header, rows, widths=None):
    out = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        out.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    out.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) else " "
            out.append(f"   {'*' if index == 0 else ' '} - {text}")
    return "\n".join(out) + "\n"


def class_table(runs, side):
    found = {}
    for key, rows in runs.items():
        for row in rows["class"]:
            if row[2] != side:
                continue
            found.setdefault(row[3], {})[key] = row
    keys = [key for key in ORDER if key in runs]
    ranked = sorted(found, key=lambda name: min(number(r[6]) for r in found[name].values()))
    table = []
    for name in ranked:
        cells = [name]
        for key in keys:
            row = found[name].get(key)
            cells.append(f"{row[5]} of {row[4]} / {row[6]}" if row else "none")
        worst = min(found[name].values(), key=lambda r: number(r[6]))
        cells.append(f"``{worst[7]}`` to ``{worst[8]}`` ({worst[0]} {worst[1]}): {worst[9]}")
        table.append(cells)
    totals = ["all classes"]
    for key in keys:
        failing = next(row[3] for row in runs[key]["failing"] if row[2] == side)
        counted = sum(int(row[5]) for row in runs[key]["class"] if row[2] == side)
        if int(failing) != counted:
            raise Unreadable(f"{key[0]} {key[1]} {side}: {failing} failing endpoints, but {counted} in the classes")
        endpoints = sum(int(row[4]) for row in runs[key]["class"] if row[2] == side)
        worst = next(row[3] for row in runs[key]["worst"] if row[2] == side)
        totals.append(f"{failing} of {endpoints} / {worst}")
    totals.append("")
    table.append(totals)
    header = ["Class"] + [f"{mode} {corner}: failing of endpoints / worst (ns)" for mode, corner in keys] + ["Worst path"]
    word = "setup, recovery and bounds" if side == "max" else "hold and removal"
    return list_table(f"Endpoints by class, {word}", header, table)


def crossing_table(runs):
    keys = [key for key in ORDER if key in runs]
    groups = []
    found = {}
    for key in keys:
        for row in runs[key]["crossing"]:
            if row[2] not in found:
                groups.append(row[2])
                found[row[2]] = {}
            found[row[2]][key] = row
    table = []
    for group in groups:
        rows = found[group]
        bounds = sorted({row[4] for row in rows.values() if row[4] != "-"})
        kind = next(iter(rows.values()))[3]
        cells = [group, f"{'/'.join(bounds) or '-'} ({kind})"]
        for key in keys:
            row = rows.get(key)
            if row is None:
                raise Unreadable(f"crossing group {group} missing in the {key[0]} {key[1]} run")
            if row[5] == "0":
                cells.append("not timed")
                continue
            short = sum(1 for path in runs[key]["crossing_path"]
                        if path[2] == group and number(path[3]) < number(row[11]))
            cells.append(f"{row[5]} / {row[6]} / {row[7]} ({row[12]}, {short} short)")
        worst = min((r for r in rows.values() if r[5] != "0"), key=lambda r: number(r[7]))
        cells.append(f"``{worst[9]}`` to ``{worst[10]}`` ({worst[0]} {worst[1]}, arrival {worst[8]} ns)")
        table.append(cells)
    header = ["Crossing", "Bound (ns)"] + \
        [f"{mode} {corner}: paths / failing / worst, ns (less the capture uncertainty, paths short of it)"
         for mode, corner in keys] + \
        ["Worst path"]
    return list_table("Crossings against their bounds", header, table)


def short_crossings(runs):
    """Crossing paths whose slack is under their group's capture uncertainty, in any run."""
    short = []
    for key in [key for key in ORDER if key in runs]:
        margins = {row[2]: number(row[11]) for row in runs[key]["crossing"] if row[5] != "0"}
        for path in runs[key]["crossing_path"]:
            if path[2] in margins and number(path[3]) < margins[path[2]]:
                short.append(f"{key[0]} {key[1]} {path[2]}: {path[4]} to {path[5]} slack {path[3]} ns, "
                             f"uncertainty {margins[path[2]]:.3f} ns")
    return short


def crossing_paths(runs, largest):
    keys = [key for key in ORDER if key in runs and key[1] == "slow"]
    paths = {}
    order = []
    for key in keys:
        for row in runs[key]["crossing_path"]:
            path = (row[2], row[4], row[5])
            if path not in paths:
                paths[path] = {}
                order.append(path)
            paths[path][key] = row[3]
    sizes = defaultdict(int)
    for group, _, _ in order:
        sizes[group] += 1
    table = []
    for path in order:
        group, start, end = path
        if sizes[group] > largest:
            continue
        table.append([group, f"``{start}``", f"``{end}``"] +
                     [paths[path].get(key, "not timed") for key in keys])
    held = sorted(group for group, size in sizes.items() if size > largest)
    header = ["Crossing", "From", "To"] + [f"{mode} {corner} slack (ns)" for mode, corner in keys]
    title = f"Each path of the crossings with at most {largest} paths"
    return list_table(title, header, table), held


def sram_table(runs):
    table = []
    for key in [key for key in ORDER if key in runs and key[0] == "func"]:
        macros = defaultdict(list)
        for row in runs[key]["sram_pin"]:
            macros[row[2]].append(row)
        for macro in sorted(macros):
            pins = macros[macro]
            timed = [row for row in pins if row[4] != "-"]
            if not timed:
                raise Unreadable(f"{macro}: no timed read data pin in the {key[0]} {key[1]} run")
            worst = min(timed, key=lambda r: number(r[4]))
            held = [row for row in timed if row[13] != "-"]
            worst_hold = min(held, key=lambda r: number(r[13]))[13] if held else "not timed"
            failing = sum(1 for row in timed if number(row[4]) < 0)
            logic = defaultdict(int)
            for row in timed:
                logic[row[6]] += 1
            logic_text = "; ".join(f"{text} ({count})" for text, count in sorted(logic.items(), key=lambda i: -i[1]))
            muxes = sum(1 for row in timed if row[7] == "yes")
            leaves = sum(1 for row in timed if row[8] == "yes")
            loads = [number(row[9]) for row in timed]
            heavy = sum(1 for load in loads if load > 10.0)
            slews = [number(row[10]) for row in timed]
            skews = [number(row[11]) for row in timed]
            table.append([f"``{macro}``", f"{key[0]} {key[1]}", f"{len(timed)} of {len(pins)}", worst[4], worst_hold, failing,
                          f"``{worst[3].split('/')[-1]}`` to ``{worst[5]}``", logic_text, muxes, leaves,
                          f"{max(loads):.1f} ({heavy})", f"{max(slews):.3f}", f"{min(skews):+.3f} to {max(skews):+.3f}"])
    header = ["Macro", "Run", "Timed bits", "Worst setup (ns)", "Worst hold (ns)", "Failing setup bits", "Worst bit", "Cells before the register (bits)",
              "Registers with a hold mux", "Registers on the macro's clock net", "Largest load, fF (bits over 10 fF)",
              "Clock pin slew (ns)", "Capture less launch clock latency (ns)"]
    return list_table("SRAM read data, pin to register", header, table)


def sram_capture_misses(runs, limit):
    """SRAM read data bits of the func runs with a cell before their register or a load over the limit."""
    misses = []
    largest = 0.0
    for key in [key for key in ORDER if key in runs and key[0] == "func"]:
        for row in runs[key]["sram_pin"]:
            if row[4] == "-":
                continue
            load = number(row[9])
            largest = max(largest, load)
            if row[6] != "no cell":
                misses.append(f"{key[0]} {key[1]} {row[3]}: {row[6]} before {row[5]}")
            if load > limit:
                misses.append(f"{key[0]} {key[1]} {row[3]}: load {load:.2f} fF over {limit:.1f} fF, register {row[5]}")
    return misses, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="tables written by scripts/grade_timing.tcl")
    parser.add_argument("--expect", nargs="*", default=[f"{m}:{c}" for m, c in ORDER],
                        help="mode:corner pairs that must be present")
    parser.add_argument("--require-uncertainty", action="store_true",
                        help="fail if a crossing path keeps less slack than its capture clock's setup uncertainty")
    parser.add_argument("--require-sram-capture", action="store_true",
                        help="fail if an SRAM read data bit has a cell before its register or a load over --max-sram-load")
    parser.add_argument("--max-sram-load", type=float, default=10.0,
                        help="largest load of an SRAM read data net in fF (default 10)")
    arguments = parser.parse_args()
    try:
        runs = {}
        for path in arguments.runs:
            key, rows = read_run(path)
            if key in runs:
                raise Unreadable(f"{path}: a second {key[0]} {key[1]} run")
            runs[key] = rows
            print(f"Grade tables: read {path} ({key[0]} {key[1]})", file=sys.stderr)
        for pair in arguments.expect:
            mode, corner = pair.split(":")
            if (mode, corner) not in runs:
                raise Unreadable(f"no {mode} {corner} run")
        print(".. Tables made by scripts/grade_tables.py from the tables of scripts/grade_timing.tcl\n")
        for key in [key for key in ORDER if key in runs]:
            worst = {row[2]: row[3] for row in runs[key]["worst"]}
            print(f"Worst slack {key[0]} {key[1]}: setup {worst['max']} ns, hold {worst['min']} ns\n")
        print(class_table(runs, "max"))
        print(class_table(runs, "min"))
        print(crossing_table(runs))
        listed, held = crossing_paths(runs, 9)
        print(listed)
        print(f"Crossings listed by group only: {', '.join(held)}.\n")
        print(sram_table(runs))
        status = 0
        if arguments.require_uncertainty:
            short = short_crossings(runs)
            for line in short:
                print(f"Grade tables: FAIL {line}", file=sys.stderr)
            if short:
                print(f"Grade tables: FAIL {len(short)} crossing paths keep less slack than their capture "
                      "clock's setup uncertainty", file=sys.stderr)
                status = 1
            else:
                print("Grade tables: every crossing path keeps its capture clock's setup uncertainty as slack",
                      file=sys.stderr)
        if arguments.require_sram_capture:
            misses, largest = sram_capture_misses(runs, arguments.max_sram_load)
            for line in misses:
                print(f"Grade tables: FAIL {line}", file=sys.stderr)
            if misses:
                print(f"Grade tables: FAIL {len(misses)} SRAM read data bits with a cell or over "
                      f"{arguments.max_sram_load:.1f} fF", file=sys.stderr)
                status = 1
            else:
                print(f"Grade tables: every SRAM read data bit goes to its register with no cell, "
                      f"largest load {largest:.2f} fF (limit {arguments.max_sram_load:.1f} fF)", file=sys.stderr)
    except Unreadable as error:
        print(f"Grade tables: FAIL {error}", file=sys.stderr)
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
