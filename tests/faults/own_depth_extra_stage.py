#!/usr/bin/env python3
"""Broadcast branch with one register stage too many"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a top netlist with an extra stage before one tile")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile", default="u_tile_02")
    parser.add_argument("--branch", default="u_broadcast.u_branch_2.")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modules = check_netlist.read_netlists([args.netlist])
    top = modules["attn_top"]

    # Clock the extra stage like the branch register
    clock = next(instance.pins["CLK"] for name, instance in top.instances.items()
                 if name.startswith(args.branch) and "CLK" in instance.pins)

    # Put a flip-flop in front of every bus_data pin of the tile
    tile = top.instances[args.tile]
    stage_outputs = []
    for index, net in enumerate(tile.pins["bus_data"]):
        flop = check_netlist.Instance(f"fault_stage_{index}", "DFFHQNx1_ASAP7_75t_R")
        flop.pins = {"CLK": list(clock), "D": [net], "QN": [f"fault_stage_q_{index}"]}
        top.instances[flop.name] = flop
        stage_outputs.append(f"fault_stage_q_{index}")
    tile.pins["bus_data"] = stage_outputs
    with open(args.output, "w") as handle:
        check_netlist.write_module(top, handle)
    print(f"fault: {args.tile} takes bus_data through {len(stage_outputs)} extra flip-flops")


if __name__ == "__main__":
    main()
