#!/usr/bin/env python3
"""Liberty view with one pin group taken out, a bad input for the view check."""

import re
import sys


def main():
    source, pin, target = sys.argv[1:4]
    text = open(source).read()
    match = re.search(r'^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text, re.MULTILINE)
    if not match:
        sys.exit(f"no pin {pin} in {source}")

    # Find the brace that closes the pin group
    depth = 0
    for end in range(match.end() - 1, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        sys.exit(f"pin {pin} in {source} is not closed")

    with open(target, "w") as out:
        out.write(text[:match.start()] + text[end + 1:])
    print(f"Removed pin {pin}: {text.count(chr(10), match.start(), end)} lines of {source}")


if __name__ == "__main__":
    main()
