#!/usr/bin/env python3
"""Placed DEF with u_applied moved 40 um west onto u_ram_q, a bad input for the floorplan check."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(-\s+\S*u_applied\S*\s+RM_\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")


def move(match):
    return f"{match.group(1)}{int(match.group(2)) - 40 * units}{match.group(3)}"


text, count = pattern.subn(move, text)
if count != 1:
    sys.exit(f"{source}: found {count} placements of u_applied, expected one")
open(target, "w").write(text)
print(f"Wrote {target} with u_applied moved 40 um west")
