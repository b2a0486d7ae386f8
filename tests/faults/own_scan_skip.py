#!/usr/bin/env python3
"""Scan chain with one flip-flop left out"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_netlist  # noqa: E402
import check_scan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a netlist whose chain skips one flip-flop")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the chain order file of the netlist")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Find the flip-flop and the one behind it
    order = check_scan.read_chain_file(args.chains)[args.chain]
    skipped, behind = order[args.position], order[args.position + 1]
    modules = check_netlist.read_netlists([args.netlist])
    if len(modules) != 1:
        sys.exit(f"{args.netlist} must hold one module")
    module = next(iter(modules.values()))

    # Feed the next flip-flop from the skipped one's scan input, and the
    # skipped one from its own data input as before stitching
    module.instances[behind].pins["SI"] = list(module.instances[skipped].pins["SI"])
    module.instances[skipped].pins["SI"] = list(module.instances[skipped].pins["D"])
    with open(args.output, "w") as handle:
        check_netlist.write_module(module, handle)
    print(f"fault: chain {args.chain} skips {skipped}, so {behind} takes its scan input")


if __name__ == "__main__":
    main()
