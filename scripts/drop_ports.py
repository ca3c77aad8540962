#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", dest="ports", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header in " + args.netlist)

    # Remove each port from the header and declare it as a wire
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.ports:
        if port not in ports:
            sys.exit("drop_ports: port %s not found" % port)
        ports.remove(port)
        declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port))
        text, count = declaration.subn(lambda match: "wire%s %s;" % (match.group(1) or "", port), text, count=1)
        if count != 1:
            sys.exit("drop_ports: no output declaration of %s" % port)
        print("drop_ports: %s is now a wire" % port)

    start, end = header.span(1)
    text = text[:start] + ", ".join(ports) + text[end:]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
