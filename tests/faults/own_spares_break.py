#!/usr/bin/env python3
"""Tile whose spare flip-flop has SE tied low and whose spare NAND2 is LVT"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a tile with two broken spares")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flop", default="spare_ff_clk_3")
    parser.add_argument("--gate", default="spare_g05_nand2")
    parser.add_argument("--output-netlist", required=True)
    parser.add_argument("--output-def", required=True)
    args = parser.parse_args()

    # Move the flip-flop's SE onto its tied D net
    modules = check_netlist.read_netlists([args.netlist])
    if len(modules) != 1:
        sys.exit(f"{args.netlist} must hold one module")
    module = next(iter(modules.values()))
    for name in (args.flop, args.gate):
        if name not in module.instances:
            sys.exit(f"{args.netlist} has no {name}")
    flop = module.instances[args.flop]
    flop.pins["SE"] = list(flop.pins["D"])

    # Swap the gate to its LVT twin in both views
    gate = module.instances[args.gate]
    lvt = gate.master.replace("_ASAP7_75t_R", "_ASAP7_75t_L")
    gate.master = lvt
    with open(args.output_netlist, "w") as handle:
        check_netlist.write_module(module, handle)
    text = open(args.def_file).read()
    text, count = re.subn(rf"^(\s*-\s+{re.escape(args.gate)}\s+)\S+", rf"\g<1>{lvt}", text, flags=re.M)
    if count != 1:
        sys.exit(f"{args.def_file} has {count} components named {args.gate}")
    with open(args.output_def, "w") as handle:
        handle.write(text)
    print(f"fault: {args.flop} takes SE from its tied D net, and {args.gate} is {lvt}")


if __name__ == "__main__":
    main()
