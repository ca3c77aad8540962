#!/usr/bin/env python3
"""Acceptance figures of the final netlist"""

import argparse
import re
import sys

# Requirements of the stop-restart run and the latency check
STOP_RESTART_LIMITS = {
    "smp_stops": ("at least", 200),
    "core_gates": ("at least", 50),
    "cycles": ("at most", 50000),
    "records_lost": ("at most", 0),
    "records_repeated": ("at most", 0),
}
WORKLOAD_NEEDS = ["records", "records_lost", "records_repeated", "latency_max_ns", "latency_bound_ns"]


def read_log(path):
    """Return the FIGURE lines of a run and whether it ended on BENCH PASS."""
    figures = {}
    zones = {}
    lines = []
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            lines.append(line)
            zone = re.match(r"^BENCH latency with bound (\d+) ns: max ([0-9.]+) ns$", line)
            if zone:
                zones[int(zone.group(1))] = float(zone.group(2))
            match = re.match(r"^FIGURE (\S+) (\S+)$", line)
            if match:
                try:
                    figures[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise SystemExit(f"Acceptance: FAIL unparsed figure line in {path}: {line}")
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    return figures, zones, passed


def judge(name, figures, zones, passed, needs, limits, need_zones=False):
    failures = []
    if need_zones and len(zones) < 2:
        failures.append("fewer than two latency zones printed")
    for bound, latency in sorted(zones.items()):
        print(f"{name}: latency with bound {bound} ns: max {latency:g} ns")
        # The bench prints the bound cut to whole nanoseconds
        if latency > bound:
            failures.append(f"latency {latency:g} ns over the zone bound {bound} ns")
    if not passed:
        failures.append("the run did not end on BENCH PASS")
    for key in needs:
        if key not in figures:
            failures.append(f"no FIGURE {key}")
    for key, (sense, bound) in limits.items():
        if key not in figures:
            failures.append(f"no FIGURE {key}")
            continue
        value = figures[key]
        if sense == "at least" and value < bound:
            failures.append(f"{key} {value:g} below {bound}")
        if sense == "at most" and value > bound:
            failures.append(f"{key} {value:g} above {bound}")
    if "latency_max_ns" in figures and "latency_bound_ns" in figures:
        if figures["latency_max_ns"] > figures["latency_bound_ns"]:
            failures.append(f"latency {figures['latency_max_ns']:g} ns over its bound {figures['latency_bound_ns']:g} ns")
    for key in sorted(figures):
        print(f"{name}: FIGURE {key} {figures[key]:g}")
    for failure in failures:
        print(f"{name}: FAIL {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", nargs="+", default=[], help="logs of the workload run")
    parser.add_argument("--stop-restart", nargs="+", default=[], help="logs of the stop_restart run")
    parser.add_argument("--zones", nargs="*", default=[], help="logs of the zones run (80 MHz latency)")
    parser.add_argument("--draws", nargs="+", default=[],
                        help="logs of further stop_restart draws, held to the same limits; "
                        "with this option alone no workload or stop_restart log is needed")
    args = parser.parse_args()
    missing = [option for option, logs in (("--workload", args.workload), ("--stop-restart", args.stop_restart))
               if not logs]
    if missing and not args.draws:
        parser.error("the following arguments are required: " + ", ".join(missing))

    good = True
    for path in args.workload:
        figures, zones, passed = read_log(path)
        good &= judge(path, figures, zones, passed, WORKLOAD_NEEDS, {"records_lost": ("at most", 0), "records_repeated": ("at most", 0)})
    for path in args.stop_restart:
        figures, zones, passed = read_log(path)
        good &= judge(path, figures, zones, passed, ["records"], STOP_RESTART_LIMITS)
    for path in args.draws:
        figures, zones, passed = read_log(path)
        good &= judge(path, figures, zones, passed, ["records"], STOP_RESTART_LIMITS)
    for path in args.zones:
        figures, zones, passed = read_log(path)
        good &= judge(path, figures, zones, passed, ["records_lost", "records_repeated"],
                      {"records_lost": ("at most", 0), "records_repeated": ("at most", 0)}, need_zones=True)
    print("Acceptance: PASS" if good else "Acceptance: FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
