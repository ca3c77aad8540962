#!/usr/bin/env python3
"""Floorplan and scan check of the placed gallego_ssw."""

import argparse
import collections
import math
import re
import sys

TOLERANCE = 0.01
GRID = 0.005
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
TABLE_ORDER = [("u_hist0", "R0"), ("u_hist1", "MX"), ("u_hist2", "R0"), ("u_hist3", "MX"), ("u_rpt", "R0")]
WEST = re.compile(r"^(smp_.*|clk_smp|rst_smp_n|stop_req|stop_ack)$")
EAST = re.compile(r"^(rec_.*|freq_.*)$")
NORTH = re.compile(r"^(clk_core|rst_core_n|core_clk_en|clk_ring|rst_ring_n|ring_.*|scan_.*|test_mode)$")
SAMPLE = re.compile(r"^(smp_.*|clk_smp|rst_smp_n)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = {"A", "CLK"}


class Failures:
    def __init__(self):
        self.items = []
        self.checked = 0

    def expect(self, condition, message):
        self.checked += 1
        if not condition:
            self.items.append(message)
            print("  FAIL", message)
        return condition


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, outputs, inputs = {}, collections.defaultdict(set), collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                (outputs if words[1] in ("OUTPUT", "INOUT") else inputs)[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs, inputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "routed_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) * scale for value in die.groups()) if die else None

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x * scale, y * scale, count_x, step_x * scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, status, int(x) * scale, int(y) * scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][unescape(name)] = (master, "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if name and "USE SIGNAL" in entry or (name and "USE" not in entry):
            design["pins"][unescape(name.group(1))] = (
                int(place.group(2)) * scale if place else None,
                int(place.group(3)) * scale if place else None,
                layer.group(1) if layer else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design["nets"][unescape(name.group(1))] = connections
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    design["blockages"].append(tuple(int(value) * scale for value in box))
    return design


def core_box(design):
    if not design["rows"]:
        raise SystemExit("The floorplan has no rows")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    y1 = heights[-1] + row_height
    return x0, y0, x1, y1


def find_macro(design, key):
    found = [name for name, item in design["components"].items() if item[0].startswith("RM_") and f".{key}." in name]
    if len(found) != 1:
        raise SystemExit(f"Expected one macro under {key}, found {len(found)}")
    return found[0]


def near(a, b):
    return abs(a - b) <= TOLERANCE


def cell_area(design, sizes):
    area = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            raise SystemExit(f"No LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
    return area


def check_floorplan(synthesized, floorplan, placed, settings, sizes, failures):
    print("Floorplan")
    x0, y0, x1, y1 = core_box(floorplan)
    width, height = x1 - x0, y1 - y0
    utilization = 100.0 * cell_area(synthesized, sizes) / (width * height)
    target = float(settings["FLOORPLAN_UTILIZATION"])
    print(f"  core {width:.2f} x {height:.2f} um at ({x0:.2f}, {y0:.2f}), aspect {width / height:.3f}")
    print(f"  utilization {utilization:.2f}% by the synthesized cells and macros, "
          f"{100.0 * cell_area(floorplan, sizes) / (width * height):.2f}% after the floorplan stage, "
          f"{100.0 * cell_area(placed, sizes) / (width * height):.2f}% placed")
    failures.expect(abs(utilization - target) <= 0.5, f"utilization {utilization:.2f}% is not {target}% within 0.5")
    aspect = float(settings["FLOORPLAN_ASPECT"])
    failures.expect(abs(width / height - aspect) <= 0.01, f"aspect {width / height:.3f} is not {aspect}")
    fixed_width, fixed_height = (float(value) for value in settings["FLOORPLAN_CORE_SIZE"].split())
    failures.expect(near(width, fixed_width) and near(height, fixed_height),
                    f"core {width:.2f} x {height:.2f} um is not the outline fixed at {fixed_width:.2f} x {fixed_height:.2f} um")
    margin_x, margin_y = (float(value) for value in settings["FLOORPLAN_MARGIN"].split())
    die = placed["die"]
    failures.expect(near(x0 - die[0], margin_x) and near(y0 - die[1], margin_y) and near(die[2] - x1, margin_x)
                    and near(die[3] - y1, margin_y), f"the die is not the core with margins of {margin_x} and {margin_y} um")

    # Work out where every macro belongs from the core box
    def size(key):
        return sizes[placed["components"][find_macro(placed, key)][0]]

    ram_width, ram_height = size("u_ram_i")
    table_width, table_height = size("u_hist0")
    gap = float(settings["STACK_GAP"])
    channel = math.floor((height - ram_height - 5 * table_height - 2 * gap) / 3 / GRID) * GRID
    expected = {
        "u_ram_i": ("MX", x0, y0),
        "u_ram_q": ("MX", x0 + ram_width + float(settings["BURST_RAM_GAP"]), y0),
        "u_applied": ("MX", x1 - size("u_applied")[0], y0),
    }
    y = y1 - table_height
    for index, (key, orient) in enumerate(TABLE_ORDER):
        expected[key] = (orient, x1 - table_width, y)
        y -= table_height + (channel if index % 2 == 0 else gap)
    print(f"  channels of {channel:.2f} um")
    failures.expect(channel > 150, f"channels of {channel:.2f} um leave no room for the table logic")

    for key, (orient, x, y) in expected.items():
        x, y = round(x / GRID) * GRID, round(y / GRID) * GRID
        name = find_macro(placed, key)
        master, status, px, py, porient = placed["components"][name]
        print(f"  {key:10s} {porient:3s} at ({px:.3f}, {py:.3f}), planned {ORIENT[orient]} at ({x:.3f}, {y:.3f})")
        failures.expect(porient == ORIENT[orient], f"{key} is {porient}, planned {ORIENT[orient]}")
        failures.expect(near(px, x) and near(py, y), f"{key} is at ({px:.3f}, {py:.3f}), planned ({x:.3f}, {y:.3f})")
        failures.expect(status == "FIXED", f"{key} is {status}, not FIXED")

    # Keep every pair of macros apart by the stack gap at least
    boxes = {}
    for key in expected:
        master, _, px, py, porient = placed["components"][find_macro(placed, key)]
        macro_width, macro_height = sizes[master]
        if porient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        boxes[key] = (px, py, px + macro_width, py + macro_height)
    keys = sorted(boxes)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            a, b = boxes[first], boxes[second]
            apart_x = max(b[0] - a[2], a[0] - b[2])
            apart_y = max(b[1] - a[3], a[1] - b[3])
            apart = max(apart_x, apart_y)
            failures.expect(apart >= gap - TOLERANCE,
                            f"{first} and {second} overlap" if apart < 0 else
                            f"{first} and {second} are {apart:.3f} um apart, under the {gap} um gap")
    print(f"  {len(keys) * (len(keys) - 1) // 2} macro pairs at least {gap} um apart")

    # Keep the stack gaps free of cells
    for upper, lower in (("u_hist1", "u_hist2"), ("u_hist3", "u_rpt")):
        gap_box = (expected[upper][1], expected[lower][2] + table_height, x1, expected[upper][2])
        covered = any(b[0] <= gap_box[0] + TOLERANCE and b[1] <= gap_box[1] + TOLERANCE and b[2] >= gap_box[2] - TOLERANCE
                      and b[3] >= gap_box[3] - TOLERANCE for b in placed["blockages"])
        failures.expect(covered, f"no placement blockage covers the gap between {upper} and {lower}")
        inside = [name for name, (master, _, px, py, _) in placed["components"].items()
                  if px is not None and not master.startswith("RM_")
                  and gap_box[0] <= px < gap_box[2] and gap_box[1] <= py < gap_box[3]]
        failures.expect(not inside, f"{len(inside)} cells sit in the gap between {upper} and {lower}")
    return (x0, y0, x1, y1), expected, channel, table_height


def check_pins(placed, settings, box, expected, table_height, failures):
    print("Pins")
    x0, y0, x1, y1 = box
    die = placed["die"]
    sides = {}
    for name, (x, y, layer) in placed["pins"].items():
        if x is None:
            failures.expect(False, f"pin {name} is not placed")
            continue
        side = "west" if near(x, die[0]) or x < die[0] + 1.0 else "east" if x > die[2] - 1.0 else \
            "south" if y < die[1] + 1.0 else "north" if y > die[3] - 1.0 else "inside"
        sides[name] = side
        group = "west" if WEST.match(name) else "east" if EAST.match(name) else "north" if NORTH.match(name) else None
        failures.expect(group is not None, f"pin {name} belongs to no planned pin group")
        failures.expect(side == group, f"pin {name} is on the {side} edge, planned {group}")
        failures.expect(layer in LAYERS_ALLOWED, f"pin {name} is on {layer}, outside Metal1 to Metal5")
    for group in ("west", "east", "north"):
        print(f"  {group}: {sum(1 for side in sides.values() if side == group)} pins")

    height, width = y1 - y0, x1 - x0
    clock_y = placed["pins"]["clk_smp"][1]
    print(f"  clk_smp at {100 * (clock_y - y0) / height:.1f}% of the core height")
    failures.expect(abs((clock_y - y0) / height - 0.30) <= 0.02, "clk_smp is not at about 30% of the core height")
    sample = [placed["pins"][name][1] for name in placed["pins"] if SAMPLE.match(name)]
    failures.expect(max(sample) - min(sample) < 0.15 * height, "the sample bus spreads over more than 15% of the edge")
    clock_x = placed["pins"]["clk_core"][0]
    print(f"  clk_core at {100 * (clock_x - x0) / width:.1f}% of the core width")
    failures.expect(abs((clock_x - x0) / width - 0.55) <= 0.02, "clk_core is not at about 55% of the core width")

    channel_b = (expected["u_hist3"][2] + table_height, expected["u_hist2"][2])
    east = [placed["pins"][name][1] for name in placed["pins"] if EAST.match(name)]
    failures.expect(min(east) >= channel_b[0] and max(east) <= channel_b[1],
                    f"east pins span {min(east):.1f} to {max(east):.1f}, outside channel B {channel_b[0]:.1f} to {channel_b[1]:.1f}")
    gap = (x0, expected["u_hist0"][1])
    north = [placed["pins"][name][0] for name in placed["pins"] if NORTH.match(name)]
    failures.expect(min(north) >= gap[0] and max(north) <= gap[1],
                    f"north pins span {min(north):.1f} to {max(north):.1f}, outside the gap {gap[0]:.1f} to {gap[1]:.1f}")


def check_chains(placed, settings, outputs, failures):
    print("Scan chains")
    driver, loads = {}, collections.defaultdict(list)
    pins_of = collections.defaultdict(dict)
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            master = placed["components"][owner][0]
            pins_of[owner][pin] = net
            if pin in outputs.get(master, ()):
                driver[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))
    port_of_net = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_of_net.setdefault(net, []).append(pin)

    def master(name):
        return placed["components"][name][0]

    def clock_root(name):
        pin = "CLK"
        for _ in range(64):
            net = pins_of[name].get(pin)
            if net is None:
                return None
            if net in port_of_net:
                return port_of_net[net][0]
            if net not in driver:
                return None
            name = driver[net][0]
            cell = master(name)
            if "lgcp" in cell:
                pin = "CLK"
            elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", cell):
                pin = "A"
            else:
                return None
        return None

    flops = [name for name in placed["components"] if SCAN_FLOP.match(master(name))]
    domain = {name: clock_root(name) for name in flops}
    failures.expect(all(domain.values()), "some scan flops reach no clock port")

    def first_stage(name):
        net = pins_of[name].get("D")
        if net is None or net in port_of_net or net not in driver:
            return True
        source = driver[net][0]
        if master(source).startswith("sg13g2_tie"):
            return True
        return source in domain and domain[source] != domain[name]

    planned = {}
    for spec in settings["SCAN_CHAINS"].split():
        clock, indexes = spec.split(":")
        for index in indexes.split(","):
            planned[int(index)] = clock

    def through_buffers(net):
        """Loads of a net and of the buffers and inverters that repeat it, with the ports they reach."""
        found, ports, pending = [], [], [net]
        while pending:
            current = pending.pop()
            ports.extend(port_of_net.get(current, []))
            for owner, pin in loads[current]:
                if re.match(r"sg13g2_(buf|dlygate|inv)", master(owner)):
                    output = next((n for p, n in pins_of[owner].items() if p in outputs.get(master(owner), ())), None)
                    if output:
                        pending.append(output)
                else:
                    found.append((owner, pin))
        return found, ports

    seen = collections.Counter()
    lengths = collections.defaultdict(list)
    for index in sorted(planned):
        net = next((n for n, ports in port_of_net.items() if f"scan_in[{index}]" in ports), None)
        chain = []
        reached = False
        while net is not None and len(chain) <= len(flops):
            found, ports = through_buffers(net)
            if f"scan_out[{index}]" in ports:
                reached = True
            scan_loads = [owner for owner, pin in found if pin == "SCD"]
            if len(scan_loads) != 1:
                break
            chain.append(scan_loads[0])
            net = pins_of[scan_loads[0]].get("Q")
        domains = {domain[name] for name in chain}
        print(f"  chain {index}: {len(chain)} flops on {', '.join(sorted(d or '?' for d in domains))}, planned {planned[index]}")
        failures.expect(reached, f"chain {index} does not reach scan_out[{index}]")
        failures.expect(domains == {planned[index]}, f"chain {index} runs on {sorted(d or '?' for d in domains)}, planned {planned[index]}")
        failures.expect(chain and not first_stage(chain[-1]), f"chain {index} ends on a synchronizer's first stage")
        seen.update(chain)
        lengths[planned[index]].append(len(chain))

    failures.expect(set(seen) == set(flops), f"{len(set(flops) - set(seen))} scan flops are on no chain")
    failures.expect(all(count == 1 for count in seen.values()), "some flops are on two chains")
    for clock, counts in lengths.items():
        spread = (max(counts) - min(counts)) / max(counts) if max(counts) else 1.0
        failures.expect(spread <= 0.10, f"chains on {clock} differ by {100 * spread:.1f}%, more than 10%")


LAYERS_ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synth-def", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    for key in ("FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "FLOORPLAN_CORE_SIZE", "FLOORPLAN_MARGIN", "BURST_RAM_GAP", "STACK_GAP",
                "SCAN_CHAINS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise SystemExit(f"{args.config} does not set {key}")
    sizes, outputs, _ = read_lef(args.lef)
    print(f"Reading {args.synth_def}, {args.floorplan_def} and {args.placed_def}")
    synthesized = read_def(args.synth_def)
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed_def)
    failures = Failures()

    box, expected, channel, table_height = check_floorplan(synthesized, floorplan, placed, settings, sizes, failures)
    check_pins(placed, settings, box, expected, table_height, failures)
    check_chains(placed, settings, outputs, failures)

    print("Routing layers")
    failures.expect(settings["MIN_ROUTING_LAYER"] == "Metal1" and settings["MAX_ROUTING_LAYER"] == "Metal5",
                    f"routing layers are {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, planned Metal1 to Metal5")
    failures.expect(placed["routed_layers"] <= LAYERS_ALLOWED,
                    f"signal wires on {sorted(placed['routed_layers'] - LAYERS_ALLOWED)}")

    if failures.items:
        print(f"FAILED: {len(failures.items)} of {failures.checked} checks")
        sys.exit(1)
    print(f"PASSED: {failures.checked} checks")


if __name__ == "__main__":
    main()
