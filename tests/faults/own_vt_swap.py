#!/usr/bin/env python3
"""Layout with a third of its cells moved to SLVT"""

import argparse
import re

CELL = re.compile(r"^(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_(R|L)(\s.*)$")
KEPT = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Write a DEF with every third logic cell at SLVT")
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Rename the masters inside COMPONENTS only
    swapped = 0
    seen = 0
    inside = False
    with open(args.source) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = CELL.match(line) if inside else None
            if match and not KEPT.match(match.group(2)):
                seen += 1
                if seen % 3 == 0:
                    line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}\n"
                    swapped += 1
            output.write(line)
    print(f"fault: {swapped} of {seen} RVT and LVT cells moved to SLVT")


if __name__ == "__main__":
    main()
