#!/usr/bin/env python3
"""DEF with the places of smp_valid and smp_gate swapped, a bad input for the pin order check."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
places = {}
for name in ("smp_valid", "smp_gate"):
    match = re.search(r"^\s*-\s+" + name + r"\s.*?\+\s+(?:PLACED|FIXED)\s+(\(\s*-?\d+\s+-?\d+\s*\))", text, re.M | re.S)
    if not match:
        sys.exit(f"{source}: no placement of {name}")
    places[name] = (match.start(1), match.end(1), match.group(1))
first, second = sorted(places.values())
text = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
open(target, "w").write(text)
print(f"Wrote {target} with smp_valid and smp_gate swapped")
