#!/usr/bin/env python3
"""Liberty view without one of its pins"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a Liberty view without one pin group")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Skip the pin's group, counting braces to its end
    opening = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{')
    depth = 0
    removed = 0
    with open(args.lib) as source, open(args.output, "w") as output:
        for line in source:
            if depth == 0 and opening.match(line):
                depth = 1
                removed += 1
                continue
            if depth:
                depth += line.count("{") - line.count("}")
                continue
            output.write(line)
    if removed != 1:
        raise SystemExit(f"fault: found {removed} groups of pin {args.pin} in {args.lib}, expected one")
    print(f"fault: {args.output} has no pin {args.pin}")


if __name__ == "__main__":
    main()
