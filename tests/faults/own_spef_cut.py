#!/usr/bin/env python3
"""SPEF with every tenth net's parasitics left out"""

import argparse


def main():
    parser = argparse.ArgumentParser(description="Write a SPEF without every tenth *D_NET section")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Drop each tenth section, from its *D_NET line to its *END line
    nets = 0
    dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
                skipping = nets % 10 == 0
                dropped += skipping
            if not skipping:
                output.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef: left out {dropped} of {nets} nets in {args.output}")
    if dropped == 0:
        raise SystemExit("spef: no net left out")


if __name__ == "__main__":
    main()
