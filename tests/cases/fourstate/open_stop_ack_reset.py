#!/usr/bin/env python3
"""Netlist with the reset pin of the stop_ack flop left open, a bad input for the four-state runs."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"\\u_frontend\.stop_ack\$\S*\s*\((.*?)\);", text, re.S))
if len(flops) != 1:
    sys.exit(f"{source}: found {len(flops)} stop_ack flops, expected 1")
flop = flops[0]
body, count = re.subn(r"\.RESET_B\((\\\S+ |[^()\s]+)\)", ".RESET_B()", flop.group(1))
if count != 1:
    sys.exit(f"{source}: the stop_ack flop has {count} reset pins")
open(target, "w").write(text[:flop.start(1)] + body + text[flop.end(1):])
print(f"Wrote {target} with the reset pin of {flop.group(0).split()[0]} open")
