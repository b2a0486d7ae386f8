#!/usr/bin/env python3
"""Liberty view whose setup arcs of one pin credit a clock latency"""

import argparse
import re


def lower(quoted, credit):
    values = [f"{float(value) - credit:.2f}" for value in quoted.group(1).split(",")]
    return '"' + ",".join(values) + '"'


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a Liberty view with one pin's setup arcs lowered")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--credit", type=float, required=True, help="ps taken off every setup value of the pin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Follow the pin's group by its braces, and lower the tables of its setup groups
    opening = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{')
    depth = 0
    setup = False
    in_values = False
    tables = 0
    with open(args.lib) as source, open(args.output, "w") as output:
        for line in source:
            if depth == 0 and opening.match(line):
                depth = 1
            elif depth:
                if re.match(r"^\s*timing\(\)", line):
                    setup = False
                elif re.match(r"^\s*timing_type\s*:\s*setup_", line):
                    setup = True
                if setup and "values(" in line:
                    in_values = True
                    tables += 1
                if in_values:
                    line = re.sub(r'"([^"]*)"', lambda quoted: lower(quoted, args.credit), line)
                    in_values = ");" not in line
                depth += line.count("{") - line.count("}")
            output.write(line)
    if tables == 0:
        raise SystemExit(f"fault: found no setup table of pin {args.pin} in {args.lib}")
    print(f"fault: {args.output} credits {args.credit:g} ps on {tables} setup tables of pin {args.pin}")


if __name__ == "__main__":
    main()
