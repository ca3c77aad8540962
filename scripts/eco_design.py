#!/usr/bin/env python3
"""Design description of the changed sources, with paths from the project's root"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("design", help="design description of the patched copy")
    parser.add_argument("out")
    args = parser.parse_args()

    # Move the RTL and testbench paths into the copy; test cases stay shared
    design = json.load(open(args.design))
    prefix = args.source.rstrip("/") + "/"
    moved = 0
    for key in ("files", "inc"):
        design[key] = [prefix + path for path in design.get(key, [])]
        moved += len(design[key])
    bench = design.get("bench")
    if not bench:
        sys.exit(f"{args.design}: no bench")
    for key in ("files", "inc"):
        bench[key] = [prefix + path for path in bench.get(key, [])]
        moved += len(bench[key])
    if not design["files"] or not bench["files"]:
        sys.exit(f"{args.design}: no RTL or bench files")
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"ECO design: {moved} paths moved under {prefix}, "
          f"{len(bench.get('plusargs', []))} bench runs, written to {args.out}")


if __name__ == "__main__":
    main()
