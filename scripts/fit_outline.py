#!/usr/bin/env python3
"""Core fitted to a synthesized netlist at a starting utilization and aspect, on whole sites and rows."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from area_units import read_lefs, read_verilog  # noqa: E402

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
BURST_RAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
APPLIED = "RM_IHPSG13_1P_256x32_c2_bm_bist"


def macro_size(lef_paths, name):
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro == name:
                return float(words[1]), float(words[3])
    sys.exit(f"Fit: FAIL no SIZE of {name} in the LEF files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=52.7)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--burst-gap", type=float, required=True)
    parser.add_argument("--stack-gap", type=float, required=True)
    parser.add_argument("--min-channel", type=float, default=150.0)
    args = parser.parse_args()

    # Sum cells and macros of the synthesized netlist
    sizes, _ = read_lefs(args.lef)
    cells, _ = read_verilog(args.netlist)
    missing = sorted(set(master for master in cells.values() if master not in sizes))
    if missing:
        sys.exit(f"Fit: FAIL no LEF size for {', '.join(missing[:5])}")
    area = sum(sizes[master] for master in cells.values())
    print(f"Fit: {len(cells)} cells and macros, {area:.0f} um2")

    # Fit the core at the utilization and aspect, on whole rows and sites
    height = math.sqrt(area / (args.utilization / 100.0) / args.aspect)
    height = round(height / ROW_HEIGHT) * ROW_HEIGHT
    width = round(args.aspect * height / SITE_WIDTH) * SITE_WIDTH
    print(f"Fit: core {width:.2f} x {height:.2f} um, {width * height:.0f} um2, "
          f"utilization {100.0 * area / (width * height):.2f}%, aspect {width / height:.4f}")

    # Check the south macro row and the east stack's channels
    ram_width, ram_height = macro_size(args.lef, BURST_RAM)
    table_width, table_height = macro_size(args.lef, TABLE)
    applied_width, _ = macro_size(args.lef, APPLIED)
    south_row = 2 * ram_width + args.burst_gap + args.stack_gap + applied_width
    channel = (height - ram_height - 5 * table_height - 2 * args.stack_gap) / 3
    print(f"Fit: south row {south_row:.2f} um of {width:.2f} um, channels of {channel:.2f} um")
    failed = False
    if south_row > width:
        print(f"Fit: FAIL the south row needs a core of {south_row:.2f} um or more")
        failed = True
    if channel < args.min_channel:
        print(f"Fit: FAIL channels under {args.min_channel} um")
        failed = True
    if failed:
        sys.exit(1)
    print(f"FLOORPLAN_CORE_SIZE = {width:.2f} {height:.2f}")


if __name__ == "__main__":
    main()
