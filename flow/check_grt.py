#!/usr/bin/env python3
"""Gate between global and detailed routing."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the global routing stage")
    parser.add_argument("report", help="timing report of the global routing stage")
    parser.add_argument("--max-overflow", type=int, default=0, help="tracks over the real capacity")
    parser.add_argument("--min-setup-slack", type=float, default=-0.1)
    args = parser.parse_args()

    # Take the last word of the router on its capacity, after the last incremental route
    capacity = [line for line in open(args.log) if "GRT-9010" in line]
    if not capacity:
        sys.exit("Global route: FAIL no capacity summary in the log")
    last = capacity[-1]
    match = re.search(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks", last)
    if not match:
        print(last.strip())
        sys.exit("Global route: FAIL the last capacity summary has edges without free tracks, or could not be read")
    edges, derated = int(match.group(1)), int(match.group(2))
    overflow = 0

    slack = re.search(r"^worst slack max (-?[\d.]+)", open(args.report).read(), re.M)
    if not slack:
        sys.exit("Global route: FAIL no worst setup slack in the report")
    setup = float(slack.group(1))

    print(f"Global route: overflow {overflow} tracks, {derated} tracks over the derated capacity on {edges} edges")
    print(f"Global route: worst setup slack {setup:+.3f} ns")
    failures = []
    if overflow > args.max_overflow:
        failures.append(f"overflow {overflow} over {args.max_overflow}")
    if setup < args.min_setup_slack:
        failures.append(f"setup slack {setup:+.3f} ns under {args.min_setup_slack:+.3f} ns")
    if failures:
        print("Global route: FAIL " + ", ".join(failures))
        return 1
    print("Global route: PASS, ready for detailed routing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
