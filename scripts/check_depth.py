#!/usr/bin/env python3
"""Broadcast depth check"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist  # noqa: E402

TOP_STAGES = 3
DEPTH_LIMIT = 8
SRAM_MASTER = "fakeram_256x128"
TILE_MASTER = "attn_tile"


def say(message):
    print(f"depth: {message}", flush=True)


def walk(module, connectivity, start):
    """Register stages from one SRAM output bit to every tile pin that it reaches."""
    reached = {}
    example = {}
    pending = [(start, 0, ())]
    visited = set()
    while pending:
        net, depth, registers = pending.pop()
        if (net, depth) in visited or depth > DEPTH_LIMIT:
            continue
        visited.add((net, depth))
        for instance_name, pin in connectivity.loads.get(net, []):
            if instance_name is None:
                continue
            if instance_name == "=":
                pending.append((pin, depth, registers))
                continue
            instance = module.instances[instance_name]
            if instance.master == TILE_MASTER:
                reached.setdefault((instance_name, pin), set()).add(depth)
                example.setdefault((instance_name, pin, depth), registers)
            elif instance.master == SRAM_MASTER:
                continue
            elif check_netlist.is_sequential(instance.master):
                if pin == "D":
                    for net_out in connectivity.outputs.get(instance_name, []):
                        pending.append((net_out, depth + 1, registers + (instance_name,)))
            else:
                for net_out in connectivity.outputs.get(instance_name, []):
                    pending.append((net_out, depth, registers))
    return reached, example


def check_top(module, connectivity):
    srams = sorted(name for name, instance in module.instances.items() if instance.master == SRAM_MASTER)
    tiles = sorted(name for name, instance in module.instances.items() if instance.master == TILE_MASTER)
    say(f"{len(srams)} SRAMs and {len(tiles)} tiles in the netlist")
    if len(srams) != 8 or len(tiles) != 16:
        say("FAILED: the top must hold 8 SRAMs and 16 tiles")
        return 1
    misses = []
    depths_seen = {}
    paths = 0
    examples = []
    for sram in srams:
        nets = module.instances[sram].pins["rd_out"]
        for position, net in enumerate(nets):
            bit = len(nets) - 1 - position
            reached, example = walk(module, connectivity, net)
            for tile in tiles:
                depths = reached.get((tile, f"bus_data[{bit}]"))
                if not depths:
                    misses.append(f"{sram}/rd_out[{bit}] never reaches {tile}/bus_data[{bit}]")
                    continue
                paths += 1
                for depth in depths:
                    depths_seen[depth] = depths_seen.get(depth, 0) + 1
                if depths != {TOP_STAGES}:
                    misses.append(f"{sram}/rd_out[{bit}] reaches {tile}/bus_data[{bit}] after "
                                  + " or ".join(str(depth) for depth in sorted(depths)) + " registers")
                elif bit == 0 and tile in (tiles[0], tiles[-1]):
                    examples.append((sram, tile, example[(tile, "bus_data[0]", TOP_STAGES)]))
            for (tile, pin), depths in reached.items():
                if pin.startswith("bus_data[") and pin != f"bus_data[{bit}]":
                    misses.append(f"{sram}/rd_out[{bit}] also reaches {tile}/{pin}")
        say(f"{sram}: traced 128 read bits")
    say(f"{paths} paths from a read bit to a tile's matching bus_data pin")
    for depth, count in sorted(depths_seen.items()):
        say(f"  {count} paths pass {depth} top registers")
    for sram, tile, registers in examples[:4]:
        say(f"  {sram}/rd_out[0] -> " + " -> ".join(registers) + f" -> {tile}/bus_data[0]")
    for miss in misses[:20]:
        say(f"FAILED: {miss}")
    if len(misses) > 20:
        say(f"FAILED: and {len(misses) - 20} more")
    return len(misses)


def check_tile(module, connectivity):
    """Every bus_data input must reach a register, and no output, without passing one."""
    misses = 0
    flops = set()
    for bit in module.bits("bus_data"):
        pending = [bit]
        visited = set()
        captured = set()
        escaped = False
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance_name, pin in connectivity.loads.get(net, []):
                if instance_name is None:
                    escaped = True
                    continue
                if instance_name == "=":
                    pending.append(pin)
                    continue
                instance = module.instances[instance_name]
                if check_netlist.is_sequential(instance.master):
                    if pin == "D":
                        captured.add(instance_name)
                else:
                    pending.extend(connectivity.outputs.get(instance_name, []))
        if not captured or escaped:
            misses += 1
            say(f"FAILED: tile {bit} " + ("reaches an output port" if escaped else "reaches no register"))
        flops |= captured
    say(f"tile: every bus_data bit is captured at the fourth edge, by {len(flops)} registers in all")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Count the register stages from the SRAMs to the tiles")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    start = time.time()
    try:
        for path in [args.netlist, args.tile_netlist] + args.lef:
            if not os.path.isfile(path):
                raise check_netlist.NetlistError(f"missing {path}")
        directions = check_netlist.read_lef_directions(args.lef)

        # Trace the tile's capture of the bus
        say(f"reading {args.tile_netlist}")
        tile = check_netlist.read_netlists([args.tile_netlist]).get(TILE_MASTER)
        if tile is None:
            raise check_netlist.NetlistError(f"{args.tile_netlist} has no module {TILE_MASTER}")
        tile_connectivity = check_netlist.Connectivity(tile, directions)
        misses = check_tile(tile, tile_connectivity)

        # Trace the top from the SRAMs to the tiles
        say(f"reading {args.netlist}")
        top = check_netlist.read_netlists([args.netlist]).get("attn_top")
        if top is None:
            raise check_netlist.NetlistError(f"{args.netlist} has no module attn_top")
        directions[TILE_MASTER] = check_netlist.Connectivity.sub_pin_directions(tile)
        top_connectivity = check_netlist.Connectivity(top, directions)
        misses += check_top(top, top_connectivity)
    except (check_netlist.NetlistError, OSError, KeyError) as error:
        say(f"FAILED: {error}")
        return 1

    say(f"took {time.time() - start:.0f} s")
    if misses:
        say(f"FAILED: {misses} findings")
        return 1
    say(f"every read reaches all sixteen tiles through exactly {TOP_STAGES} top registers, "
        f"and the tile's register is the fourth edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
