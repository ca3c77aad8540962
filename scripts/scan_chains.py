#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan_out back to scan_in."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def load(path):
    text = open(path).read()
    driver = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name, pins)
    aliases = dict(ASSIGN.findall(text))
    return driver, aliases


# Walk back from a scan output to its port, counting scan flops and inversions
def trace(driver, aliases, index, limit):
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    flops = []
    inversions = 0
    while net != f"scan_in[{index}]":
        if net in aliases:
            net = aliases[net]
            continue
        if net not in driver:
            raise ValueError(f"net {net} has no driver")
        cell, name, pins = driver[net]
        if cell.startswith("sg13g2_sdf"):
            flops.append(name)
            net = pins["SCD"]
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv"):
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"net {net} is driven by {cell} {name}")
        if len(flops) > limit:
            raise ValueError("loop")
    flops.reverse()
    return flops, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="stitching report to compare with")
    parser.add_argument("--plusargs", help="file of plusargs for the shift bench")
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"Scan chains: reading {args.netlist}")
    driver, aliases = load(args.netlist)
    flop_count = sum(1 for cell, _, _ in driver.values() if cell.startswith("sg13g2_sdf"))

    # Stitching report: chain index, clock, length, first and last flop
    planned = {}
    if args.report:
        for line in open(args.report):
            words = line.split()
            if len(words) >= 3 and words[0] == "chain":
                planned[int(words[1])] = (words[2], int(words[3]))

    lengths = {}
    failed = False
    seen = set()
    for index in range(args.chains):
        try:
            flops, inverted = trace(driver, aliases, index, flop_count)
        except ValueError as error:
            print(f"Scan chains: chain {index} broken: {error}")
            failed = True
            continue
        seen.update(flops)
        lengths[index] = (len(flops), inverted)
        note = ""
        if index in planned:
            clock, length = planned[index]
            note = f", {clock}, report {length}"
            if length != len(flops):
                note += " MISMATCH"
                failed = True
        polarity = " inverted" if inverted else ""
        print(f"Scan chains: chain {index} length {len(flops)}{polarity}{note}")

    print(f"Scan chains: {len(seen)} of {flop_count} scan flops on a chain")
    if len(seen) != flop_count:
        failed = True

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for index, (length, inverted) in sorted(lengths.items()):
                out.write(f"+length{index}={length}\n+inverted{index}={inverted}\n")
    if failed:
        print("Scan chains: FAIL")
        sys.exit(1)
    print("Scan chains: PASS")


if __name__ == "__main__":
    main()
