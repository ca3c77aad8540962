#!/usr/bin/env python3
"""Floorplan DEF with the top tenth of its rows taken away, a bad input for the utilization check."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
rows = [index for index, line in enumerate(lines) if re.match(r"^ROW\s", line)]
if len(rows) < 10:
    sys.exit(f"{source}: found {len(rows)} rows, expected a full floorplan")
drop = set(rows[-(len(rows) // 10):])
open(target, "w").write("\n".join(line for index, line in enumerate(lines) if index not in drop))
print(f"Wrote {target} without its top {len(drop)} of {len(rows)} rows")
