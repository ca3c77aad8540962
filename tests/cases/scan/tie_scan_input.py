#!/usr/bin/env python3
"""Netlist with the scan input of one flop in the middle of a chain tied low, a bad input for the scan shift."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from scan_chains import load, trace  # noqa: E402

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
driver, aliases = load(source)
flops, _ = trace(driver, aliases, chain, len(driver))
victim = flops[len(flops) // 2]
text = open(source).read()

# A tie low that the netlist already has
tie = re.search(r"sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\((\\\S+ |[^()\s]+)\)", text)
if not tie:
    sys.exit(f"{source}: no tie low found")

# The SCD connection of the victim flop
instance = re.compile(re.escape(victim) + r"\s*\((.*?)\);", re.S)
match = instance.search(text)
if not match:
    sys.exit(f"{source}: instance {victim} not found")
body, count = re.subn(r"\.SCD\((\\\S+ |[^()\s]+)\)", f".SCD({tie.group(1)})", match.group(1))
if count != 1:
    sys.exit(f"{source}: {victim} has {count} SCD pins")
open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
print(f"Wrote {target}: SCD of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} on chain {chain}, tied to {tie.group(1)}")
