#!/usr/bin/env python3
"""Spare cell check and report"""

import argparse
import gzip
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import check_netlist  # noqa: E402
import check_scan  # noqa: E402

PASS_CELL = re.compile(r"^(BUF|HB|INV)")
GATE_PIN = re.compile(r"^(CLK|GCLK)$")


class SpareError(Exception):
    pass


def say(message):
    print(f"spares: {message}", flush=True)


def tcl_list(text):
    """Split a Tcl list, taking one level of braces off each element."""
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if end == len(text):
                    raise SpareError(f"unbalanced braces in '{text}'")
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            items.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
    return items


def read_spare_settings(path):
    settings = check_floorplan.read_settings(path, overlay=True)
    needed = ["SPARE_GROUPS", "SPARE_GROUP_CELLS", "SPARE_TIE_LOW", "SPARE_FLOP_CELL", "SPARE_FLOPS",
              "SPARE_CONTROL_REGIONS", "SPARE_GRID"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise SpareError(f"{path} does not set {' '.join(missing)}")
    flops = tcl_list(settings["SPARE_FLOPS"])
    regions = tcl_list(settings["SPARE_CONTROL_REGIONS"])
    if len(flops) % 3 or len(regions) % 3:
        raise SpareError(f"{path}: SPARE_FLOPS and SPARE_CONTROL_REGIONS take triples")
    return {
        "groups": int(settings["SPARE_GROUPS"]),
        "cells": tcl_list(settings["SPARE_GROUP_CELLS"]),
        "tie_low": settings["SPARE_TIE_LOW"],
        "flop_cell": settings["SPARE_FLOP_CELL"],
        "flops": [(flops[i], int(flops[i + 1]), flops[i + 2]) for i in range(0, len(flops), 3)],
        "regions": [(regions[i], tcl_list(regions[i + 1]), tcl_list(regions[i + 2]))
                    for i in range(0, len(regions), 3)],
        "grid": float(settings["SPARE_GRID"]),
    }


def kind_of(master):
    match = re.match(r"^([A-Z]+[0-9]*)x", master)
    if not match:
        raise SpareError(f"cannot name the kind of {master}")
    return match.group(1).lower()


def glob_match(name, pattern):
    # Tcl's string match, which the flow uses, knows no ranges here
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def soft_blockages(path):
    text = open(path).read()
    match = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not match:
        return []
    found = []
    for body in re.findall(r"-\s+PLACEMENT(.*?);", match.group(1), re.S):
        if "SOFT" in body or "PARTIAL" in body:
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                found.append(tuple(int(value) for value in rect))
    return found


class Layout:
    """The final DEF: cell boxes, the standard-cell area and the control regions."""

    def __init__(self, path, lefs, spares):
        self.layers, self.sites, self.macros = check_floorplan.read_lefs(lefs)
        self.design = check_floorplan.read_def(path)
        unknown = sorted({part["master"] for part in self.design["components"] if part["master"] not in self.macros})
        if unknown:
            raise SpareError(f"masters missing from the LEF files: {' '.join(unknown[:5])}")
        self.components = {part["name"]: part for part in self.design["components"]}
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
        soft = {tuple(value / self.units for value in rect) for rect in soft_blockages(path)}
        self.keep_outs = [rect for kind, rect in self.design["blockages"]
                          if kind == "PLACEMENT" and rect not in soft]
        for part in self.design["components"]:
            if self.macros[part["master"]]["class"].startswith("BLOCK") and part["x"] is not None:
                self.keep_outs.append(self.box(part))
        self.boxes = self.control_boxes(spares["regions"])
        self.points = self.sample(spares["grid"])

    def box(self, part):
        width, height = self.macros[part["master"]]["size"]
        if part["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (part["x"], part["y"], part["x"] + width, part["y"] + height)

    def centre(self, part):
        x1, y1, x2, y2 = self.box(part)
        return ((x1 + x2) / 2, (y1 + y2) / 2)

    def control_boxes(self, regions):
        boxes = []
        for name, include, exclude in regions:
            found = [part for part in self.design["components"]
                     if part["x"] is not None and not self.macros[part["master"]]["class"].startswith("BLOCK")
                     and any(glob_match(part["name"], pattern) for pattern in include)
                     and not any(glob_match(part["name"], pattern) for pattern in exclude)]
            if not found:
                raise SpareError(f"no instance for the control region {name}")
            edges = [self.box(part) for part in found]
            box = (min(e[0] for e in edges), min(e[1] for e in edges), max(e[2] for e in edges), max(e[3] for e in edges))
            boxes.append((name, box))
            say(f"control region {name}: {len(found)} instances in {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um")
        return boxes

    def region_of(self, x, y):
        for name, (x1, y1, x2, y2) in self.boxes:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return name
        return "elsewhere"

    def sample(self, grid):
        # Points every grid um along every fourth row, as the insertion picks them
        rows = self.design["rows"]
        row_height = self.sites[rows[0][0]][1]
        lowest = min(row[2] for row in rows)
        points = []
        for site, x, y, count_x, count_y in rows:
            if round((y - lowest) / row_height) % 4:
                continue
            width, height = self.sites[site]
            middle = y + height / 2
            end = x + count_x * width
            position = x + grid / 2
            while position < end:
                if not any(x1 <= position < x2 and y1 <= middle < y2 for x1, y1, x2, y2 in self.keep_outs):
                    points.append((position, middle, self.region_of(position, middle)))
                position += grid
        if not points:
            raise SpareError("no point of the standard-cell area")
        return points


def reach(points, sites):
    """Farthest point from the nearest site, by the Manhattan distance."""
    worst = 0.0
    for x, y, _ in points:
        nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in sites)
        worst = max(worst, nearest)
    return worst


def liberty_cells(paths, wanted):
    """Pins, functions and leakage of the wanted cells, leakage in nW."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1?([munp])W"?', text)
        scale = {"m": 1e6, "u": 1e3, "n": 1.0, "p": 1e-3}[unit.group(1)] if unit else 1e-3
        for name in wanted - set(cells):
            start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
            if not start:
                continue
            depth = 1
            index = start.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[start.end():index - 1]
            pins = {}
            for pin, pin_body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else "")
            leakages = [(float(value) * scale, when) for value, when in re.findall(
                r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-0-9.eE+]+)\s*;\s*(?:when\s*:\s*\"([^\"]*)\"\s*;)?", body)]
            cells[name] = {"pins": pins, "leakages": leakages}
    return cells


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                    else f"values[{m.group(1)!r}]", python)
    return bool(eval(python, {"values": values}))


def tied_leakage(cell):
    """Leakage of a cell with every input low, or the library's default where the state is unknown."""
    default = sum(value for value, when in cell["leakages"] if not when)
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
    if not inputs or any(not function for _, function in outputs):
        return default, "default"
    values = {pin: False for pin in inputs}
    for pin, function in outputs:
        values[pin] = evaluate(function, values)
    matched = [value for value, when in cell["leakages"] if when and evaluate(when, values)]
    if not matched:
        return default, "default"
    return sum(matched), "tied"


class Netlist:
    def __init__(self, args, level):
        directions = check_netlist.read_lef_directions(args.lef)
        self.directions = directions
        say(f"reading {args.netlist}")
        modules = check_netlist.read_netlists([args.netlist])
        name = f"attn_{level}"
        if name not in modules:
            raise SpareError(f"{args.netlist} has no module {name}")
        self.module = modules[name]
        if level == "tile":
            self.connectivity = check_netlist.Connectivity(self.module, directions)
            self.chains, _ = check_scan.trace_chains(self.module, self.connectivity, {})
        else:
            if not args.tile_netlist or not os.path.isfile(args.tile_netlist):
                raise SpareError(f"missing the tile's netlist '{args.tile_netlist}'")
            say(f"reading {args.tile_netlist}")
            tile = check_netlist.read_netlists([args.tile_netlist]).get("attn_tile")
            if tile is None:
                raise SpareError(f"{args.tile_netlist} has no module attn_tile")
            tile_chains, _ = check_scan.trace_chains(tile, check_netlist.Connectivity(tile, directions), {})
            self.connectivity = check_netlist.Connectivity(self.module, directions, {"attn_tile": tile})
            self.chains, _ = check_scan.trace_chains(self.module, self.connectivity, {"attn_tile": tile_chains})
        broken = [f"chain {chain}: {data['error']}" for chain, data in sorted(self.chains.items()) if "error" in data]
        if broken:
            raise SpareError(f"the chains do not trace: {broken[0]}")
        self.places = {}
        for chain, data in self.chains.items():
            for position, element in enumerate(data["elements"]):
                self.places[element] = (chain, position)
        say(f"{len(self.chains)} chains traced, {len(self.places)} elements on them")

    def driver(self, net):
        """The instance and pin that drive a net, through assigns."""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "=":
                net = pin
                continue
            return instance, pin
        return None

    def source(self, net):
        """Trace a net back through buffers to a port or another driver: (kind, name, inversions)."""
        inversions = 0
        for _ in range(256):
            found = self.driver(net)
            if found is None:
                return ("none", net, inversions)
            instance, pin = found
            if instance is None:
                return ("port", pin, inversions)
            master = self.module.instances[instance].master
            if PASS_CELL.match(master):
                inversions += master.startswith("INV")
                inputs = self.connectivity.inputs.get(instance, [])
                if len(inputs) != 1:
                    return ("cell", instance, inversions)
                net = inputs[0]
                continue
            return ("cell", instance, inversions)
        return ("none", net, inversions)

    def pin(self, instance, pin):
        return self.connectivity.pin_bits.get((instance, pin))

    def loads(self, net):
        return self.connectivity.loads.get(net, [])


def expected_spares(spares):
    """Instance names, kinds, cells, groups and clocks that the settings ask for."""
    wanted = {}
    for group in range(spares["groups"]):
        label = f"g{group:02d}"
        for cell in spares["cells"]:
            kind = kind_of(cell)
            wanted[f"spare_{label}_{kind}"] = {"kind": kind, "cell": cell, "group": label, "clock": "-"}
    for clock, count, _ in spares["flops"]:
        for number in range(count):
            wanted[f"spare_ff_{clock}_{number}"] = {"kind": "flop", "cell": spares["flop_cell"], "group": None,
                                                    "clock": clock}
    return wanted


def check(args):
    start = time.time()
    failures = []

    def fail(name, message):
        failures.append(f"{name}: {message}")
        if len(failures) <= 40:
            say(f"FAIL {name}: {message}")

    spares = read_spare_settings(args.settings)
    wanted = expected_spares(spares)
    say(f"{args.level}: {spares['groups']} groups of {len(spares['cells'])} cells and "
        + ", ".join(f"{count} flip-flops on {clock}" for clock, count, _ in spares["flops"]) + f", {len(wanted)} cells")
    say(f"reading {args.def_file}")
    layout = Layout(args.def_file, args.lef, spares)
    netlist = Netlist(args, args.level)
    instances = netlist.module.instances
    tie_low_kind = kind_of(spares["tie_low"])

    # Every spare is there, with its cell, placed
    present = {}
    for name, entry in wanted.items():
        part = layout.components.get(name)
        if part is None:
            fail(name, "missing from the layout")
            continue
        if part["master"] != entry["cell"]:
            fail(name, f"cell {part['master']}, not {entry['cell']}")
        if not part["master"].endswith("_ASAP7_75t_R"):
            fail(name, f"cell {part['master']} is not RVT")
        if part["status"] not in ("PLACED", "FIXED"):
            fail(name, f"not placed ({part['status']})")
            continue
        if name not in instances:
            fail(name, "missing from the netlist")
            continue
        present[name] = part
    extra = sorted(part["name"] for part in layout.design["components"]
                   if part["name"].startswith("spare_") and part["name"] not in wanted)
    for name in extra:
        fail(name, "a spare cell that the settings do not ask for")
    say(f"{len(present)} of {len(wanted)} spares placed with their cells")

    # Groups: every gate input on the group's TIELO, every output free
    group_sites = {}
    for group in range(spares["groups"]):
        label = f"g{group:02d}"
        members = [name for name, entry in wanted.items() if entry["group"] == label and name in present]
        if members:
            centres = [layout.centre(present[name]) for name in members]
            group_sites[label] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        tie = f"spare_{label}_{tie_low_kind}"
        tie_net = netlist.pin(tie, "L") if tie in instances else None
        if tie_net is None:
            fail(tie, "drives no net")
        for name in members:
            if wanted[name]["kind"] == tie_low_kind:
                continue
            master = instances[name].master
            for pin, bits in instances[name].pins.items():
                net = bits[0] if bits else None
                direction = netlist.directions.get(master, {}).get(pin)
                if direction == "input":
                    if net is None:
                        fail(name, f"input {pin} floats")
                    elif netlist.driver(net) != (tie, "L"):
                        fail(name, f"input {pin} is not on {tie}")
                elif direction == "output" and net is not None and netlist.loads(net):
                    fail(name, f"output {pin} drives {len(netlist.loads(net))} loads")
        if tie_net is not None:
            strangers = [load for load in netlist.loads(tie_net) if not str(load[0]).startswith("spare_")]
            if strangers:
                fail(tie, f"its net also feeds {strangers[0][0]}")

    # Flip-flops: clock, scan enable, tied D and a place on a chain
    flop_sites = {}
    chained = {}
    for clock, count, _ in spares["flops"]:
        for number in range(count):
            name = f"spare_ff_{clock}_{number}"
            if name not in present:
                continue
            x, y = layout.centre(present[name])
            flop_sites.setdefault(clock, []).append((x, y))
            kind, where, inversions = netlist.source(netlist.pin(name, "CLK"))
            if kind != "port" or where != clock or inversions % 2:
                fail(name, f"clock comes from {kind} {where}, not straight from the port {clock} through buffers")
            kind, where, inversions = netlist.source(netlist.pin(name, "SE"))
            if kind != "port" or where != args.scan_enable or inversions % 2:
                fail(name, f"SE comes from {kind} {where}, not from {args.scan_enable}")
            source = netlist.driver(netlist.pin(name, "D"))
            if source is None or not re.fullmatch(rf"spare_g\d+_{tie_low_kind}", source[0]):
                fail(name, f"D is not on a spare group's {spares['tie_low']}")
            else:
                wanted[name]["group"] = source[0].split("_")[1]
            place = netlist.places.get(name)
            if place is None:
                fail(name, "on no traced scan chain")
            else:
                chained[name] = place

    # Figures of the rule
    whole = layout.points
    control = [point for point in whole if point[2] != "elsewhere"]
    figures = []
    if group_sites:
        figures.append(("groups", "the whole area", reach(whole, group_sites.values())))
        if control:
            figures.append(("groups", "the control regions", reach(control, group_sites.values())))
    claimed = [region for _, _, region in spares["flops"] if region]
    for clock, count, region in spares["flops"]:
        if clock not in flop_sites:
            continue
        points = [point for point in whole if (point[2] == region if region else point[2] not in claimed)]
        if region:
            label = f"the {region} region"
        elif claimed:
            label = "the area outside " + " and ".join(claimed)
        else:
            label = "the whole area"
        figures.append((f"flip-flops on {clock}", label, reach(points, flop_sites[clock])))
        inside = [point for point in points if point[2] != "elsewhere"]
        if inside and region == "":
            figures.append((f"flip-flops on {clock}", "the control regions", reach(inside, flop_sites[clock])))
    for what, where, value in figures:
        say(f"farthest point of {where} from {what}: {value:.1f} um")

    # Area, utilization and leakage
    cells = liberty_cells(args.lib, {entry["cell"] for entry in wanted.values()} |
                          {part["master"] for part in present.values()})
    rows = []
    for name, entry in wanted.items():
        if name not in present:
            continue
        part = present[name]
        width, height = layout.macros[part["master"]]["size"]
        cell = cells.get(part["master"])
        if cell is None:
            fail(name, f"no Liberty view of {part['master']} at TT")
            leakage, state = 0.0, "none"
        elif entry["kind"] == "flop" or entry["kind"].startswith("tie"):
            leakage, state = sum(value for value, when in cell["leakages"] if not when), "default"
        else:
            leakage, state = tied_leakage(cell)
        x, y = layout.centre(part)
        tie = "-"
        if entry["kind"] == "flop":
            tie = netlist.pin(name, "D") or "-"
        elif entry["kind"] == tie_low_kind:
            tie = netlist.pin(name, "L") or "-"
        elif entry["kind"] != "tiehi":
            tie = f"spare_{entry['group']}_lo"
        rows.append({"name": name, "kind": entry["kind"], "cell": part["master"], "group": entry["group"] or "-",
                     "region": layout.region_of(x, y), "clock": entry["clock"], "x": x, "y": y, "tie": tie,
                     "area": width * height, "leakage": leakage, "state": state})
    core_area = 0.0
    for site, x, y, count_x, count_y in layout.design["rows"]:
        core_area += count_x * count_y * layout.sites[site][0] * layout.sites[site][1]
    cell_area = 0.0
    block_area = {"tile": 0.0, "other": 0.0}
    for part in layout.design["components"]:
        master = layout.macros[part["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            block_area["tile" if part["master"] == "attn_tile" else "other"] += area
        elif not check_floorplan.FILL_CELLS.match(part["master"]):
            cell_area += area
    spare_area = sum(row["area"] for row in rows)
    if args.level == "tile":
        base = core_area
        utilization = 100.0 * cell_area / base
        measure = "of the rows"
    else:
        blocks = [layout.box(part) for part in layout.design["components"]
                  if layout.macros[part["master"]]["class"].startswith("BLOCK")]
        core = (min(b[0] for b in blocks), min(b[1] for b in blocks), max(b[2] for b in blocks), max(b[3] for b in blocks))
        base = (core[2] - core[0]) * (core[3] - core[1]) - block_area["tile"]
        utilization = 100.0 * (cell_area + block_area["other"]) / base
        measure = "of the top's region"
    say(f"{len(rows)} spares, {spare_area:.1f} um2, {100 * spare_area / base:.2f} points of the utilization, "
        f"which is {utilization:.1f}% {measure}")
    say(f"leakage of the spares at TT: {sum(row['leakage'] for row in rows):.2f} nW")

    group_regions = {label: layout.region_of(x, y) for label, (x, y) in group_sites.items()}
    write_list(args.list, rows)
    write_report(args, spares, rows, figures, chained, group_regions, utilization, spare_area, base, measure)
    say(f"wrote {args.list} and {args.report}")
    say(f"took {time.time() - start:.0f} s")
    return failures


def write_list(path, rows):
    with open(path, "w") as handle:
        handle.write("instance\tkind\tcell\tgroup\tregion\tclock\tx\ty\ttie_net\n")
        for row in rows:
            handle.write("\t".join([row["name"], row["kind"], row["cell"], row["group"], row["region"], row["clock"],
                                    f"{row['x']:.3f}", f"{row['y']:.3f}", row["tie"]]) + "\n")


def write_report(args, spares, rows, figures, chained, group_regions, utilization, spare_area, base, measure):
    level = f"attn_{args.level}"
    lines = [f"Spare cells of {level}", "", f"Layout: {args.def_file}",
             "Leakage: typical corner (TT); gates in their tied state, flip-flops and ties at the library's default",
             "", f"{'Kind':<8} {'Cell':<22} {'Count':>6} {'Area (um2)':>11} {'Leakage (nW)':>13}"]
    kinds = []
    for row in rows:
        if (row["kind"], row["cell"]) not in kinds:
            kinds.append((row["kind"], row["cell"]))
    for kind, cell in kinds:
        members = [row for row in rows if row["kind"] == kind and row["cell"] == cell]
        lines.append(f"{kind:<8} {cell:<22} {len(members):>6} {sum(r['area'] for r in members):>11.3f} "
                     f"{sum(r['leakage'] for r in members):>13.3f}")
    lines.append(f"{'Total':<8} {'':<22} {len(rows):>6} {spare_area:>11.3f} {sum(r['leakage'] for r in rows):>13.3f}")

    lines += ["", "By region", "", f"{'Region':<12} {'Groups':>7} " + " ".join(
        f"{'Flops ' + clock:>12}" for clock, _, _ in spares["flops"])]
    regions = [name for name, _, _ in spares["regions"]] + ["elsewhere"]
    for region in regions:
        # A group counts in the region of its cells' mean position
        groups = [group for group, inside in group_regions.items() if inside == region]
        counts = [sum(1 for row in rows if row["kind"] == "flop" and row["clock"] == clock and row["region"] == region)
                  for clock, _, _ in spares["flops"]]
        lines.append(f"{region:<12} {len(groups):>7} " + " ".join(f"{count:>12}" for count in counts))

    lines += ["", f"Utilization: {utilization:.2f}% {measure}, of which the spares take "
              f"{100 * spare_area / base:.2f} points ({spare_area:.1f} um2 of {base:.0f} um2)", "",
              "Farthest point of the standard-cell area from a spare (Manhattan, um)", ""]
    for what, where, value in figures:
        lines.append(f"  {what:<22} over {where:<36} {value:8.1f}")
    lines += ["", "Spare flip-flops on the chains", "", f"{'Instance':<20} {'Clock':<6} {'Chain':>6} {'Position':>9} "
              f"{'Tie group':>10}"]
    for row in rows:
        if row["kind"] == "flop":
            chain, position = chained.get(row["name"], ("-", "-"))
            lines.append(f"{row['name']:<20} {row['clock']:<6} {chain:>6} {position:>9} {row['group']:>10}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hold a level's spare cells to their rule, list them and report them")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, whose chains the top's pass through")
    parser.add_argument("--settings", required=True, help="the level's settings_spares.tcl")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty at TT")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--list", required=True, help="the spare list to write")
    parser.add_argument("--report", required=True, help="the report to write")
    args = parser.parse_args()
    try:
        for path in [args.def_file, args.netlist, args.settings] + args.lef + args.lib:
            if not os.path.isfile(path):
                raise SpareError(f"missing {path}")
        failures = check(args)
    except (SpareError, check_floorplan.CheckError, check_netlist.NetlistError, check_scan.ScanError,
            OSError, ValueError, KeyError) as error:
        say(f"FAILED: the check could not run: {error}")
        return 2
    if failures:
        say(f"FAILED: {len(failures)} findings")
        return 1
    say(f"PASS: every spare of attn_{args.level} is placed with its cell, tied, and each flip-flop clocked, "
        "on scan_en and on a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
