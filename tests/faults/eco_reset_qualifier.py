#!/usr/bin/env python3
"""Deliberate test bug: ERR_IRQ_EN reset on a net that scan mode bypasses"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move one pin of the ECO top's DEF to another net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin", default="( eco_11_cell_8 A )")
    parser.add_argument("--from-net", default="_08640_")
    parser.add_argument("--to-net", default="u_reset_ctrl.apb_held_n")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    # Take the pin off its net and give it to the other one
    # The wires stay, so only the connectivity that the netlist reads changes.
    def entry(name):
        match = re.search(r"\n\s*- " + re.escape(name) + r"\s.*?;", nets, flags=re.S)
        if not match:
            sys.exit(f"fault: FAILED: no net {name}")
        return match

    source = entry(args.from_net)
    if args.pin not in source.group(0):
        sys.exit(f"fault: FAILED: {args.pin} is not on {args.from_net}")
    nets = nets[:source.start()] + source.group(0).replace(" " + args.pin, "", 1) + nets[source.end():]
    target = entry(args.to_net)
    head = re.match(r"\n\s*- \S+", target.group(0)).group(0)
    nets = nets[:target.start()] + head + " " + args.pin + target.group(0)[len(head):] + nets[target.end():]

    with open(args.def_file, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"fault: {args.pin} moved from {args.from_net} to {args.to_net} in {args.def_file}")


if __name__ == "__main__":
    sys.exit(main())
