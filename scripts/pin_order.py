#!/usr/bin/env python3
"""Edge and order of the signal ports of a DEF, written as a reference or held to one."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        sys.exit(f"Pins: FAIL no DIEAREA or PINS section in {path}")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = []
    for body in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = body.split()[0].replace("\\", "")
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if not placed:
            sys.exit(f"Pins: FAIL port {name} has no placement in {path}")
        x, y = int(placed.group(1)), int(placed.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        pins.append((edge, along, name))
    if not pins:
        sys.exit(f"Pins: FAIL no signal ports in {path}")
    order = []
    for edge in ("west", "north", "east", "south"):
        on_edge = sorted(pin for pin in pins if pin[0] == edge)
        order += [(edge, index, name) for index, (_, _, name) in enumerate(on_edge)]
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--write", help="write the edge and order of every port to this reference")
    parser.add_argument("--reference", help="hold the ports to this reference")
    args = parser.parse_args()
    if bool(args.write) == bool(args.reference):
        sys.exit("Pins: FAIL give --write or --reference")

    order = read_pins(args.def_file)
    print(f"Pins: {len(order)} signal ports in {args.def_file}")
    if args.write:
        with open(args.write, "w") as out:
            out.write(f"# Edge, place along the edge and name of every signal port, written by scripts/pin_order.py\n")
            for edge, index, name in order:
                out.write(f"{edge} {index} {name}\n")
        print(f"Pins: wrote {args.write}")
        return

    expected = []
    for number, line in enumerate(open(args.reference), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not words[1].isdigit():
            sys.exit(f"Pins: FAIL {args.reference}:{number} does not parse: {line}")
        expected.append((words[0], int(words[1]), words[2]))
    found = {name: (edge, index) for edge, index, name in order}
    failures = 0
    for edge, index, name in expected:
        if name not in found:
            print(f"  FAIL port {name} is missing")
            failures += 1
        elif found[name] != (edge, index):
            print(f"  FAIL port {name} is {found[name][0]} {found[name][1]}, planned {edge} {index}")
            failures += 1
    extra = sorted(set(found) - set(name for _, _, name in expected))
    for name in extra:
        print(f"  FAIL port {name} is not in the reference")
        failures += 1
    if failures:
        print(f"FAILED: {failures} of {len(expected)} ports off their edge or place")
        sys.exit(1)
    print(f"PASSED: {len(expected)} ports on their edges in their order")


if __name__ == "__main__":
    main()
