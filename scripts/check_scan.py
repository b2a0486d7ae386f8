#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist  # noqa: E402

PASS_CELL = re.compile(r"^(BUF|HB|INV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "dff.v",
]


class ScanError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def port_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def successors(module, connectivity, net, sub_chains):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance_name, pin in connectivity.loads.get(current, []):
            if instance_name is None:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            if instance_name == "=":
                pending.append((pin, inversions))
                continue
            master = module.instances[instance_name].master
            if master in sub_chains:
                if pin.startswith("scan_in["):
                    found.append(("block", (instance_name, pin), inversions))
            elif check_netlist.is_sequential(master):
                if pin == "SI":
                    found.append(("flop", instance_name, inversions))
            elif PASS_CELL.match(master):
                output = connectivity.pin_bits.get((instance_name, "Y"))
                if output is not None:
                    pending.append((output, inversions + master.startswith("INV")))
    return found


def trace_chains(module, connectivity, sub_chains):
    """Follow every chain from its scan_in port to a scan_out port."""
    chains = {}
    used = set()
    for bit in module.bits("scan_in"):
        chain = port_index(bit)
        try:
            chains[chain] = trace_one(module, connectivity, sub_chains, bit, used)
        except ScanError as error:
            chains[chain] = {"error": str(error), "elements": [], "length": 0, "inversions": 0}
    scan_flops = [name for name, instance in module.instances.items()
                  if check_netlist.is_sequential(instance.master) and "SI" in instance.pins]
    missing = [name for name in scan_flops if name not in used]
    return chains, missing


def trace_one(module, connectivity, sub_chains, bit, used):
    """Follow one chain from its scan_in port."""
    chain = port_index(bit)
    net = bit
    flops = []
    length = 0
    inversions = 0
    while True:
        found = successors(module, connectivity, net, sub_chains)
        if len(found) != 1:
            where = flops[-1] if flops else bit
            if not found:
                raise ScanError(f"chain {chain} is broken after {where}: nothing takes its data")
            raise ScanError(f"chain {chain} forks after {where} into "
                            + ", ".join(str(item[1]) for item in found[:4]))
        kind, target, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if port_index(target) != chain:
                raise ScanError(f"chain {chain} ends at {target}")
            break
        if kind == "flop":
            if target in used:
                raise ScanError(f"chain {chain} reaches {target} a second time")
            used.add(target)
            flops.append(target)
            length += 1
            pins = module.instances[target].pins
            if "QN" in pins:
                inversions += 1
                net = pins["QN"][0]
            else:
                net = pins["Q"][0]
            continue
        instance_name, pin = target
        master = module.instances[instance_name].master
        inner = sub_chains[master].get(port_index(pin))
        if inner is None or "error" in inner:
            raise ScanError(f"{instance_name} has no chain from {pin}")
        if (instance_name, inner["end"]) in used:
            raise ScanError(f"chain {chain} enters {instance_name} at {pin} a second time")
        used.add((instance_name, inner["end"]))
        flops.append(f"{instance_name}/{pin}")
        length += inner["length"]
        inversions += inner["inversions"]
        net = connectivity.pin_bits[(instance_name, f"scan_out[{inner['end']}]")]
    return {"length": length, "inversions": inversions, "elements": flops, "end": chain}


def read_chain_file(path):
    """Chain order file: rows of chain, position and element, with # comments and a header row."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "chain":
                continue
            try:
                chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            except (IndexError, ValueError):
                raise ScanError(f"{path}:{number}: unreadable row") from None
            chains.setdefault(chain, []).append((position, name))
    if not chains:
        raise ScanError(f"{path}: no chain in the file")
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def own_flops(names):
    """The level's own flip-flops among a chain's elements, without ports and block pins."""
    return [name for name in names if "/" not in name and not re.match(r"^scan_(in|out)\[\d+\]$", name)]


def compare_order(level, chains, expected):
    """Hold the traced chains to the order file, and take the lengths from the file."""
    misses = 0
    for chain in sorted(set(chains) | set(expected)):
        data = chains.get(chain)
        traced = own_flops(data["elements"]) if data else []
        listed = own_flops(expected.get(chain, []))
        if traced != listed:
            misses += 1
            position = next((index for index, (left, right) in enumerate(zip(traced, listed)) if left != right),
                            min(len(traced), len(listed)))
            say(f"{level} chain {chain} FAILED against the order file: {len(traced)} flip-flops traced, "
                f"{len(listed)} listed, first difference at position {position}")
        else:
            say(f"{level} chain {chain} agrees with the order file ({len(listed)} flip-flops)")
        if data and (level == "tile" or "error" not in data):
            difference = len(listed) - len(traced)
            data["length"] += difference
            data["inversions"] += difference
    return misses


def describe(level, chains, missing):
    for chain, data in sorted(chains.items()):
        if "error" in data:
            say(f"{level} chain {chain} FAILED: {data['error']}")
            continue
        parity = "inverting" if data["inversions"] % 2 else "not inverting"
        say(f"{level} chain {chain}: {data['length']} flip-flops, {data['inversions']} inversions, {parity}")
    if missing:
        say(f"{level}: FAILED, {len(missing)} scan flip-flops are on no traced chain, for example {missing[0]}")


def prune_for_shift(module, connectivity, sub_modules):
    """Keep only the cells that shifting uses: chains, scan enable and clocks.

    With scan_en high a scan flip-flop ignores its D pin, so D is tied low and
    the functional logic behind it is left out. A flip-flop that still takes
    D during the shift then loses the pattern, as it would on the tester.
    """
    block_pins = ("scan_in", "scan_out", "scan_en", "clk")
    kept = set()
    pending = list(module.bits("scan_out"))
    for name, instance in module.instances.items():
        if instance.master in sub_modules:
            kept.add(name)
            for pin in block_pins:
                pending.extend(instance.pins.get(pin, []))
        elif check_netlist.is_sequential(instance.master) and "SI" in instance.pins:
            kept.add(name)
            for pin in ("SI", "SE", "CLK"):
                pending.extend(instance.pins.get(pin, []))
    needed = set()
    while pending:
        net = pending.pop()
        if net in needed:
            continue
        needed.add(net)
        for driver, pin in connectivity.drivers.get(net, []):
            if driver == "=":
                pending.append(pin)
            elif driver is not None and driver not in kept:
                kept.add(driver)
                pending.extend(connectivity.inputs.get(driver, []))
    removed = len(module.instances) - len(kept)
    module.instances = {name: instance for name, instance in module.instances.items() if name in kept}
    for instance in module.instances.values():
        if instance.master in sub_modules:
            instance.pins = {pin: bits for pin, bits in instance.pins.items() if pin in block_pins}
        elif check_netlist.is_sequential(instance.master) and "SI" in instance.pins:
            instance.pins["D"] = ["1'b0"]
    module.assigns = [(left, right) for left, right in module.assigns if left in needed]
    return removed


def write_for_shift(module, connectivity, sub_modules, target):
    """Write the pruned netlist with every cell at RVT, the only Vt that has models."""
    removed = prune_for_shift(module, connectivity, sub_modules)
    say(f"{module.name}: {len(module.instances)} cells kept for shifting, {removed} functional cells left out")
    for instance in module.instances.values():
        instance.master = VT_SUFFIX.sub("_ASAP7_75t_R", instance.master)
    with open(target, "w") as handle:
        check_netlist.write_module(module, handle)


def run(command, log, title):
    say(title)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    say(f"{title} took {time.time() - start:.0f} s")
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise ScanError(f"{title} ended with {status}, log in {log}")


def simulate(args, chains, levels):
    os.makedirs(args.work, exist_ok=True)
    sources = [os.path.join(args.cells, name) for name in KIT_MODELS]
    sources.append(os.path.join(args.bench_dir, "asap7_sequential.v"))
    for module, connectivity, sub_modules in levels:
        target = os.path.join(args.work, f"{module.name}.v")
        write_for_shift(module, connectivity, sub_modules, target)
        sources.append(target)
    bench = f"attn_{args.level}_scan_tb"
    sources += [os.path.join(args.bench_dir, "scan_checker.sv"), os.path.join(args.bench_dir, bench + ".sv")]
    for source in sources:
        if not os.path.isfile(source):
            raise ScanError(f"missing {source}")
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style"] + args.build_options + [
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
               "--top-module", bench, "-Mdir", build, "-o", bench] + sources
    run(command, os.path.join(args.work, "build.log"), "building the simulation")

    plusargs = [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2", f"+seed={args.seed}", "+extra=256"]
    for chain, data in sorted(chains.items()):
        plusargs += [f"+length{chain}={data['length']}", f"+invert{chain}={data['inversions'] % 2}"]
        if data["length"] == 0:
            say(f"chain {chain} is left out of the simulation, because its length is unknown")
    log = os.path.join(args.work, "run.log")
    say("shifting")
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen([os.path.join(build, bench)] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan:") or line.startswith("SCAN"):
                sys.stdout.write(line)
                sys.stdout.flush()
        status = process.wait()
    say(f"shifting took {time.time() - start:.0f} s")
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if status != 0 or verdicts != ["SCAN PASS"]:
        raise ScanError(f"the simulation did not pass (exit {status}), log in {log}")


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    parser.add_argument("--chains", default="", help="the level's chain order file")
    parser.add_argument("--tile-chains", default="", help="the tile's chain order file, for the top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bench-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-option", dest="build_options", action="append", default=[],
                        help="an extra option of the Verilator build")
    args = parser.parse_args()

    start = time.time()
    try:
        for path in [args.netlist] + args.lef:
            if not os.path.isfile(path):
                raise ScanError(f"missing {path}")
        directions = check_netlist.read_lef_directions(args.lef)
        failures = 0

        # Trace the tile's chains, which the top's chains pass through
        sub_chains = {}
        tile_path = args.netlist if args.level == "tile" else args.tile_netlist
        if not tile_path or not os.path.isfile(tile_path):
            raise ScanError(f"missing the tile's netlist '{tile_path}'")
        say(f"reading {tile_path}")
        tile_modules = check_netlist.read_netlists([tile_path])
        if "attn_tile" not in tile_modules:
            raise ScanError(f"{tile_path} has no module attn_tile")
        tile = tile_modules["attn_tile"]
        tile_connectivity = check_netlist.Connectivity(tile, directions)
        tile_chains, tile_missing = trace_chains(tile, tile_connectivity, {})
        describe("tile", tile_chains, tile_missing)
        failures += bool(tile_missing) + sum("error" in data for data in tile_chains.values())
        tile_order = args.chains if args.level == "tile" else args.tile_chains
        if tile_order:
            failures += compare_order("tile", tile_chains, read_chain_file(tile_order))
        else:
            say("tile: no chain order file given, so the lengths come from the netlist alone")
        chains = tile_chains
        levels = [(tile, tile_connectivity, {})]

        # Trace the top's chains through the tiles
        if args.level == "top":
            say(f"reading {args.netlist}")
            top_modules = check_netlist.read_netlists([args.netlist])
            if "attn_top" not in top_modules:
                raise ScanError(f"{args.netlist} has no module attn_top")
            top = top_modules["attn_top"]
            top_connectivity = check_netlist.Connectivity(top, directions, {"attn_tile": tile})
            chains, top_missing = trace_chains(top, top_connectivity, {"attn_tile": tile_chains})
            levels.append((top, top_connectivity, {"attn_tile": tile}))
            describe("top", chains, top_missing)
            failures += bool(top_missing) + sum("error" in data for data in chains.values())
            tiles = [name for name, instance in top.instances.items() if instance.master == "attn_tile"]
            entered = {name.split("/")[0] for data in chains.values() for name in data["elements"] if "/" in name}
            unscanned = sorted(set(tiles) - entered)
            if unscanned:
                say(f"top: FAILED, no chain passes {', '.join(unscanned)}")
                failures += 1
            if args.chains:
                failures += compare_order("top", chains, read_chain_file(args.chains))
            else:
                say("top: no chain order file given, so the lengths come from the netlist alone")

        simulate(args, chains, levels)
    except (ScanError, check_netlist.NetlistError, OSError) as error:
        say(f"FAILED: {error}")
        say(f"took {time.time() - start:.0f} s")
        return 1

    say(f"took {time.time() - start:.0f} s")
    if failures:
        say(f"FAILED: {failures} findings above")
        return 1
    say("every chain shifts its full length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
