#!/usr/bin/env python3
"""Starting utilization of the floorplan."""

import argparse
import re
import sys

# Rounding the core to whole rows moves utilization by under half a row (0.08 points here)
ROUNDING = 0.1


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [tuple(int(value) for value in row.groups()) for row in re.finditer(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M) if section else []
    return units, rows, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synth-def", required=True, help="DEF of the synthesized netlist")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, for its rows")
    args = parser.parse_args()

    target = float(read_config(args.config)["FLOORPLAN_UTILIZATION"])
    sizes = read_sizes(args.lef)
    _, _, masters = read_def(args.synth_def)
    units, rows, _ = read_def(args.floorplan_def)
    if not masters or not rows:
        sys.exit(f"Utilization: FAIL no cells in {args.synth_def} or no rows in {args.floorplan_def}")
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        sys.exit(f"Utilization: FAIL no LEF size for {', '.join(missing[:5])}")

    # Take the core as the box of the rows
    x0 = min(row[0] for row in rows) / units
    y0 = min(row[1] for row in rows) / units
    x1 = max(row[0] + row[2] * row[3] for row in rows) / units
    heights = sorted({row[1] for row in rows})
    y1 = (heights[-1] + min(b - a for a, b in zip(heights, heights[1:]))) / units
    core = (x1 - x0) * (y1 - y0)

    macros = sum(sizes[master] for master in masters if master.startswith("RM_"))
    cells = sum(sizes[master] for master in masters) - macros
    utilization = 100.0 * (cells + macros) / core
    limit = target + ROUNDING
    verdict = "PASS" if utilization <= limit else "FAIL"
    print(f"Utilization: core {x1 - x0:.2f} x {y1 - y0:.2f} um, cells {cells:.0f} um2, macros {macros:.0f} um2")
    print(f"Utilization: {verdict} {utilization:.2f}% at the floorplan, limit {limit:.2f}% "
          f"({target:g}% and {ROUNDING} for rounding to rows)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
