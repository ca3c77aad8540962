#!/usr/bin/env python3
# Clock power that enable gating can save

import argparse
import collections
import math
import re
import sys

import gating_table

SLEW_NS = 0.1


def fail(message):
    print(f"gating saving: FAIL {message}")
    sys.exit(1)


def read_saif(path):
    activity = {}
    duration = None
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read SAIF {path}: {error}")
    match = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not match:
        fail(f"no DURATION in {path}")
    duration = int(match.group(1))
    for match in re.finditer(r"\((\S+)\s+\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", text):
        name = match.group(1).replace("\\", "")
        activity[name] = tuple(int(value) for value in match.groups()[1:])
    if not activity:
        fail(f"no net activity in {path}")
    return duration, activity


def interpolate(indexes, values, point):
    if point <= indexes[0]:
        return values[0]
    for index in range(1, len(indexes)):
        if point <= indexes[index]:
            share = (point - indexes[index - 1]) / (indexes[index] - indexes[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def clock_energy(liberty_text, cell, hold_only):
    """Internal energy of the CLK pin per clock cycle (rise and fall) in pJ."""
    match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), liberty_text)
    if not match:
        fail(f"no cell {cell} in the Liberty")
    body = gating_table.group_body(liberty_text, match.end())
    pin = re.search(r'\bpin\s*\(\s*"?CLK"?\s*\)\s*\{', body)
    if not pin:
        fail(f"no CLK pin on {cell}")
    pin_body = gating_table.group_body(body, pin.end())
    energies = []
    for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body):
        group_text = gating_table.group_body(pin_body, group.end())
        when = re.search(r'when\s*:\s*"([^"]*)"', group_text)
        condition = when.group(1).replace(" ", "") if when else ""
        if hold_only:
            held = re.fullmatch(r"\(?D\*RESET_B\*(!SCE\*)?Q\)?|\(?!D\*RESET_B\*(!SCE\*)?!Q\)?", condition)
            if not held:
                continue
        total = 0.0
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r'\s*\([^)]*\)\s*\{(.*?)\}', group_text, re.S)
            if not table:
                fail(f"no {edge} in an internal power group of {cell} CLK")
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(1))
            values = [float(value) for value in re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', table.group(1)).group(1).split(",")]
            if index:
                total += interpolate([float(value) for value in index.group(1).split(",")], values, SLEW_NS)
            else:
                total += values[0]
        energies.append(total)
    if not energies:
        fail(f"no internal power of {cell} CLK for a held register")
    return sum(energies) / len(energies)


def read_instances(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"[-+0-9.e]+", fields[3]):
            power[fields[4]] = float(fields[3])
        elif number > 3 and line.strip():
            fail(f"{path}:{number}: cannot parse")
    return power


def main():
    parser = argparse.ArgumentParser(description="Clock power that enable gating can save")
    parser.add_argument("groups", help="register to group table of gating_table.py")
    parser.add_argument("netlist")
    parser.add_argument("saif")
    parser.add_argument("instances", help="instance power report of the power split")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--bits-per-gate", type=int, default=8)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    duration, activity = read_saif(arguments.saif)
    seconds = duration * 1e-12
    liberty_text = open(arguments.liberty).read()
    netlist = gating_table.Netlist(arguments.netlist)
    instance_power = read_instances(arguments.instances)
    gate_energy = clock_energy(liberty_text, "sg13g2_slgcp_1", False)
    print(f"gating saving: {arguments.label} window {duration / 1e6:.3f} us, sg13g2_slgcp_1 CLK {gate_energy:.5f} pJ a cycle")

    # Count the sinks of each clock net
    sinks = collections.Counter()
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if not isinstance(net, str):
                continue
            if pin in ("X", "Y", "GCLK"):
                drivers[net] = name
            elif pin in ("CLK", "A", "A_CLK", "B_CLK"):
                sinks[net] += 1

    def share_of(net, level):
        values = activity.get(net)
        if values is None:
            return None
        t0, t1, tx, _ = values
        return (t1 if level else t0) / duration

    energies = {}
    rows = []
    missing = collections.Counter()
    lines = open(arguments.groups).read().splitlines()
    if not lines or not lines[0].startswith("unit\tinstance"):
        fail(f"{arguments.groups} is not a group table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 9:
            fail(f"{arguments.groups}:{number}: cannot parse")
        unit, instance, master, group, width, enable, form, clock, gate = fields
        if group == "-":
            continue
        if gate != "-" and gate != gating_table.ROOT_GATE:
            continue
        if master not in energies:
            energies[master] = clock_energy(liberty_text, master, True)
        clock_activity = activity.get(clock)
        if clock_activity is None:
            fail(f"no activity of clock net {clock}")
        frequency = clock_activity[3] / 2 / seconds
        register_power = energies[master] * 1e-12 * frequency
        driver = drivers.get(clock)
        leaf_power = instance_power.get(driver, 0.0) / sinks[clock] if driver else 0.0

        # Duty of the enable
        low = high = None
        if enable.startswith("net "):
            _, net, _, hold = enable.split()
            low = high = share_of(net, 1 - int(hold))
        elif enable.startswith("or "):
            shares = []
            for literal in enable.split()[1:]:
                net, level = literal.rsplit("=", 1)
                shares.append(share_of(net, int(level)))
            if None not in shares:
                low, high = max(shares), min(1.0, sum(shares))
        if high is None:
            missing[form] += 1
            high = 1.0

        # Bound a spread enable by the toggles of Q, as Q changes only on an enabled edge
        if low is None:
            output = netlist.cells[instance][1]["Q"]
            if output not in activity:
                fail(f"no activity of {output}")
            low = min(1.0, activity[output][3] / (frequency * seconds)) if frequency else 1.0
        rows.append((unit, group, register_power, leaf_power, low, high, frequency))

    # Sum by group and unit
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row[0], row[1])].append(row)
    units = collections.defaultdict(collections.Counter)
    for (unit, group), members in groups.items():
        width = len(members)
        frequency = sum(member[6] for member in members) / width
        gates = math.ceil(width / arguments.bits_per_gate)
        cost = gates * gate_energy * 1e-12 * frequency
        clock_power = sum(member[2] + member[3] for member in members)
        best = sum((1 - member[4]) * (member[2] + member[3]) for member in members)
        worst = sum((1 - member[5]) * (member[2] + member[3]) for member in members)
        for total in (units[unit], units["total"]):
            total["registers"] += width
            total["clock"] += clock_power
            total["gates"] += gates
            total["cost"] += cost
            total["best"] += best
            total["worst"] += worst
            if width >= 4:
                total["registers4"] += width
                total["best4"] += best - cost
                total["worst4"] += worst - cost
            if worst > cost:
                total["positive"] += worst - cost
    print(f"gating saving: {len(rows)} enabled registers outside the gates below the root, "
          f"{sum(missing.values())} without a duty ({', '.join(f'{count} {form}' for form, count in missing.items()) or 'none'}), "
          "bounded by always enabled and by the toggles of Q")
    print(f"{'unit':<16}{'registers':>10}{'clock mW':>10}{'gates':>7}{'cost mW':>9}{'saved mW':>16}{'net mW':>16}"
          f"{'>=4 bits net mW':>18}{'net>0 mW':>10}")
    for unit in sorted(units, key=lambda name: (name == "total", name)):
        row = units[unit]
        print(f"{unit:<16}{row['registers']:>10}{row['clock'] * 1e3:>10.3f}{row['gates']:>7}{row['cost'] * 1e3:>9.3f}"
              f"{row['worst'] * 1e3:>8.3f}-{row['best'] * 1e3:<7.3f}"
              f"{(row['worst'] - row['cost']) * 1e3:>8.3f}-{(row['best'] - row['cost']) * 1e3:<7.3f}"
              f"{row['worst4'] * 1e3:>10.3f}-{row['best4'] * 1e3:<7.3f}{row['positive'] * 1e3:>10.3f}")


if __name__ == "__main__":
    main()
