#!/usr/bin/env python3
"""Placed DEF with u_hist2 turned to MX, a bad input for the floorplan check."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(-\s+\S*u_hist2\S*\s+RM_\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N(\s)")
text, count = pattern.subn(r"\1FS\2", text)
if count != 1:
    sys.exit(f"{source}: found {count} R0 placements of u_hist2, expected one")
open(target, "w").write(text)
print(f"Wrote {target} with u_hist2 turned to MX")
