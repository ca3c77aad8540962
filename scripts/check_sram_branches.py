#!/usr/bin/env python3
"""Check that no delay cell in front of an SRAM input also drives other logic.

Reads a flat gate-level netlist. For every input pin of every SRAM macro
(clock pins aside) it walks back through the buffers and delay cells that
drive the pin. A delay cell on that way must drive only the macro pin, or
buffers and delay cells that lead to macro pins: any other load would pay
the delay that only the macro's hold needs. A buffer, inverter or delay cell
behind it passes only if everything it drives leads to macro pins alone (the plan, *Speed grade 150 MHz*,
*Floorplan, placement and clock trees*).

Prints one line for each offending load and a verdict. Exits 1 on a failure
and 2 on an unreadable netlist.
"""
import argparse
import collections
import re
import sys

MACRO = re.compile(r"^RM_IHPSG13_")
REPEATER = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")
DELAY = re.compile(r"^sg13g2_dlygate")
OUTPUT_PINS = {"Q", "X", "Y", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.find("module"):]
    cells = {}
    pins = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name] = master
        pin_map = {}
        for pin, value in CONNECTION.findall(connections):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pin_map["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                pin_map[pin] = value
        pins[name] = pin_map
    return cells, pins


def is_output(master, pin):
    if MACRO.match(master):
        return "DOUT" in pin
    return pin in OUTPUT_PINS


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        cells, pins = read_netlist(args.netlist)
    except OSError as error:
        print("SRAM branches: FAIL cannot read %s: %s" % (args.netlist, error))
        return 2
    macros = [name for name, master in cells.items() if MACRO.match(master)]
    if not macros:
        print("SRAM branches: FAIL no SRAM macro in %s" % args.netlist)
        return 2

    driver = {}
    loads = collections.defaultdict(list)
    for name, pin_map in pins.items():
        for pin, net in pin_map.items():
            if not net or net.startswith("1'") or net.startswith("'"):
                continue
            if is_output(cells[name], pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def input_net(name):
        pin_map = pins[name]
        return pin_map.get("A")

    reaches = {}

    def reaches_macro(name, depth=0):
        if MACRO.match(cells[name]):
            return True
        if depth > 12 or not REPEATER.match(cells[name]):
            return False
        if name not in reaches:
            out = pins[name].get("X") or pins[name].get("Y")
            fanout = loads.get(out, [])
            reaches[name] = bool(fanout) and all(reaches_macro(load, depth + 1) for load, _ in fanout)
        return reaches[name]

    traced = 0
    delay_cells = set()
    failures = []
    for macro in sorted(macros):
        for pin, net in sorted(pins[macro].items()):
            if "CLK" in pin or is_output(cells[macro], pin) or net not in driver:
                continue
            traced += 1
            depth = 0
            while net in driver and REPEATER.match(cells[driver[net][0]]) and depth < 12:
                cell = driver[net][0]
                if DELAY.match(cells[cell]):
                    delay_cells.add(cell)
                    for load, load_pin in loads[net]:
                        if not reaches_macro(load):
                            failures.append((macro, pin, cell, cells[cell], load, cells[load], load_pin))
                net = input_net(cell)
                depth += 1
    if traced == 0:
        print("SRAM branches: FAIL no driven SRAM input pin found")
        return 2
    for macro, pin, cell, master, load, load_master, load_pin in sorted(set(failures)):
        print("SRAM branches: FAIL %s/%s: delay cell %s (%s) also drives %s/%s (%s)"
              % (macro, pin, cell, master, load, load_pin, load_master))
    print("SRAM branches: %d macros, %d input pins traced, %d delay cells in front of them"
          % (len(macros), traced, len(delay_cells)))
    if failures:
        print("SRAM branches: FAIL %d loads behind a delay cell that an SRAM input needs" % len(set(failures)))
        return 1
    print("SRAM branches: PASS every delay cell in front of an SRAM input drives that branch only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
