#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import fnmatch
import os
import re
import sys

# Targets of each level
# Utilization counts every standard cell, taps included, over the core rows.
TARGETS = {
    "attn_tile": {
        "utilization_pct": 58.0,
        "utilization_tolerance_pct": 1.5,
        "placed_growth_pct": 3.0,
        "aspect_ratio": 2.263,
        "aspect_tolerance": 0.05,
        "pin_edges": ["north"],
        "pin_layers": ["M4", "M5"],
        "top_layer": "M5",
        "supply_pin_layer": "M5",
        "tap_distance_um": 30.0,
        "scan_exempt": [],
        "macros": {},
        "max_channel_um": None,
    },
}

NON_SCAN_FLOPS = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
SCAN_FLOPS = re.compile(r"^SDF")
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")


class CheckError(Exception):
    pass


# A level's settings end with these blocks, which source a speed grade's own
# settings and the spare base's
GRADE_BLOCK = [
    'if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {',
    "source [file join $::env(FLOW_DIR) settings_$::env(SPEED_GRADE).tcl]",
    "}",
]
SPARE_BLOCK = [
    'if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {',
    "source [file join $::env(FLOW_DIR) settings_spares.tcl]",
    "}",
]


def read_settings(path, overlay=False):
    """Return the ::env settings of a Tcl settings file, refusing anything else."""
    settings = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        if line == GRADE_BLOCK[0]:
            block = [entry.strip() for entry in lines[index - 1:index + 2]]
            if block != GRADE_BLOCK:
                raise CheckError(f"{path}:{index}: cannot read the speed grade block")
            index += 2
            grade = os.environ.get("SPEED_GRADE", "")
            if grade:
                print(f"reading the settings of speed grade {grade}", flush=True)
                settings.update(read_settings(os.path.join(os.path.dirname(path), f"settings_{grade}.tcl"), overlay=True))
            continue
        if line == SPARE_BLOCK[0]:
            block = [entry.strip() for entry in lines[index - 1:index + 2]]
            if block != SPARE_BLOCK:
                raise CheckError(f"{path}:{index}: cannot read the spare cell block")
            index += 2
            if os.environ.get("SPARE_CELLS", ""):
                print("reading the settings of the spare cells", flush=True)
                settings.update(read_settings(os.path.join(os.path.dirname(path), "settings_spares.tcl"), overlay=True))
            continue
        match = re.match(r"set\s+::env\((\w+)\)\s+(.*)$", line)
        if not match:
            raise CheckError(f"{path}:{index}: cannot read '{line}'")
        name, value = match.groups()
        if value.startswith("{"):
            while value.count("{") > value.count("}"):
                if index == len(lines):
                    raise CheckError(f"{path}: unbalanced braces in {name}")
                value += " " + lines[index].strip()
                index += 1
            value = value[1:-1]
        if "$" in value or re.search(r"\[\s*[A-Za-z_]\w*\s", value):
            raise CheckError(f"{path}:{index}: {name} needs Tcl to evaluate")
        settings[name] = " ".join(value.split())
    if not settings and not overlay:
        raise CheckError(f"{path}: no settings found")
    return settings


def read_lefs(paths):
    """Return the routing layer order, each site's size and each macro's class and size."""
    layers = []
    sites = {}
    macros = {}
    for path in paths:
        layer = None
        macro = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and len(words) == 2 and words[1] == site:
                site = None
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1].rstrip(";") == "ROUTING":
                if layer not in layers:
                    layers.append(layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "size": None}
            elif macro and words[0] == "CLASS":
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    if not layers or not macros or not sites:
        raise CheckError("the LEF files give no routing layers, sites or macros")
    return layers, sites, macros


def orient_rect(rect, orientation):
    x1, y1, x2, y2 = rect
    points = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise CheckError(f"unknown orientation {orientation}")
    moved = [turns[orientation](x, y) for x, y in points]
    xs = [x for x, _ in moved]
    ys = [y for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    """Return the die, rows, pins, components, blockages and wiring layers."""
    design = {"rows": [], "pins": [], "components": [], "blockages": [], "wire_layers": set()}

    # Stages before the clock tree (2_* and 3_*) count as placed
    stage = path.rsplit("/", 1)[-1]
    design["placed_stage"] = stage[:2] in ("2_", "3_")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y)))
    if not design["rows"]:
        raise CheckError(f"{path}: no rows")

    sections = {}
    for name in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS", "BLOCKAGES"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if match:
            sections[name] = (int(match.group(1)), match.group(2))
    for name in ("PINS", "COMPONENTS"):
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")

    count, body = sections["PINS"]
    for statement in body.split(";"):
        if not statement.strip():
            continue
        name = re.search(r"-\s+(\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not name:
            raise CheckError(f"{path}: unreadable pin: {statement.strip()[:60]}")
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            rect = tuple(int(value) for value in (x1, y1, x2, y2))
            if place:
                rect = orient_rect(rect, place.group(3))
                rect = (rect[0] + int(place.group(1)), rect[1] + int(place.group(2)),
                        rect[2] + int(place.group(1)), rect[3] + int(place.group(2)))
            shapes.append((layer, tuple(value / scale for value in rect)))
        design["pins"].append({
            "name": name.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "placed": bool(place),
            "shapes": shapes,
        })
    if len(design["pins"]) != count:
        raise CheckError(f"{path}: read {len(design['pins'])} pins of {count}")

    count, body = sections["COMPONENTS"]
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unreadable component: {statement.strip()[:60]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"].append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orientation": place.group(4) if place else None,
        })
    if len(design["components"]) != count:
        raise CheckError(f"{path}: read {len(design['components'])} components of {count}")

    for name in ("SPECIALNETS", "NETS"):
        if name in sections:
            for layer in re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|NEW) (\S+)", sections[name][1]):
                design["wire_layers"].add(layer)
    if "BLOCKAGES" in sections:
        for kind, body in re.findall(r"-\s+(PLACEMENT|LAYER \S+)(.*?);", sections["BLOCKAGES"][1], re.S):
            for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                design["blockages"].append((kind, tuple(int(value) / scale for value in (x1, y1, x2, y2))))
    return design


def pin_order(settings, pins):
    """Expand PIN_ORDER as the floorplan script does."""
    names = []
    pin_names = {pin["name"] for pin in pins}
    for entry in settings.get("PIN_ORDER", "").split():
        span = re.match(r"^(\w+)\[(\d+):(\d+)\]$", entry)
        whole = re.match(r"^(\w+)\[\*\]$", entry)
        if span:
            names += [f"{span.group(1)}[{bit}]" for bit in range(int(span.group(2)), int(span.group(3)) + 1)]
        elif whole:
            bit = 0
            while f"{whole.group(1)}[{bit}]" in pin_names:
                names.append(f"{whole.group(1)}[{bit}]")
                bit += 1
        else:
            names.append(entry)
    return names


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"  {'ok  ' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def check_settings(checker, settings, target, layers):
    print("settings", flush=True)
    utilization = float(settings.get("CORE_UTILIZATION", "nan"))
    checker.report("utilization setting", utilization == target["utilization_pct"],
                   f"CORE_UTILIZATION {utilization:g}, target {target['utilization_pct']:g}")
    edge = settings.get("PIN_EDGE", "")
    checker.report("pin edge setting", edge in target["pin_edges"],
                   f"PIN_EDGE {edge or 'unset'}, target {' or '.join(target['pin_edges'])}")
    pin_layer = settings.get("PIN_LAYER", "")
    checker.report("pin layer setting", pin_layer in target["pin_layers"],
                   f"PIN_LAYER {pin_layer or 'unset'}, allowed {' '.join(target['pin_layers'])}")
    top = layers.index(target["top_layer"])
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        layer = settings.get(name, "")
        checker.report(f"{name} setting", layer in layers and layers.index(layer) <= top,
                       f"{layer or 'unset'}, highest allowed {target['top_layer']}")
    supply = settings.get("PDN_SUPPLY_PIN_LAYER", "")
    checker.report("supply pin setting", supply == target["supply_pin_layer"],
                   f"PDN_SUPPLY_PIN_LAYER {supply or 'unset'}, target {target['supply_pin_layer']}")
    distance = float(settings.get("TAP_DISTANCE", "nan"))
    checker.report("tap distance setting", distance <= target["tap_distance_um"],
                   f"TAP_DISTANCE {distance:g} um, at most {target['tap_distance_um']:g}")
    exempt = settings.get("SCAN_EXEMPT_INSTANCES", "").split()
    unlisted = [pattern for pattern in exempt if pattern not in target["scan_exempt"]]
    checker.report("scan exemptions", not unlisted,
                   f"{len(exempt)} patterns" + (f", not synchronizers: {' '.join(unlisted)}" if unlisted else ""))


def check_layout(checker, design, settings, target, layers, sites, macros):
    die = design["die"]
    components = design["components"]

    print("outline and utilization", flush=True)
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = height / width
    frozen = settings.get("DIE_AREA", "").split()
    if frozen:
        # Hold a frozen outline to its settings
        frozen_width, frozen_height = (float(value) for value in frozen)
        checker.report("outline", abs(width - frozen_width) < 0.001 and abs(height - frozen_height) < 0.001,
                       f"{width:.3f} x {height:.3f} um, frozen at {frozen_width:.3f} x {frozen_height:.3f} um")
    else:
        checker.report("outline", abs(aspect - target["aspect_ratio"]) <= target["aspect_tolerance"] * target["aspect_ratio"],
                       f"{width:.3f} x {height:.3f} um, height/width {aspect:.3f}, target {target['aspect_ratio']:g}")
    core_area = 0.0
    for site, x, y, count_x, count_y in design["rows"]:
        if site not in sites:
            raise CheckError(f"row site {site} is missing from the LEF files")
        core_area += count_x * count_y * sites[site][0] * sites[site][1]
    unknown = sorted({part["master"] for part in components if part["master"] not in macros})
    if unknown:
        raise CheckError(f"masters missing from the LEF files: {' '.join(unknown[:5])}")
    cell_area = 0.0
    macro_area = 0.0
    for part in components:
        master = macros[part["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not FILL_CELLS.match(part["master"]):
            cell_area += area
    utilization = 100.0 * cell_area / core_area
    low = target["utilization_pct"] - target["utilization_tolerance_pct"]
    high = target["utilization_pct"] + target["utilization_tolerance_pct"]
    if design["placed_stage"]:
        # Leave room for what the clock tree, hold buffers and repair add
        # after placement, about 2.5 points on the frozen outline
        low -= target["placed_growth_pct"]
    checker.report("utilization", low <= utilization <= high,
                   f"{utilization:.2f}% ({cell_area:.1f} um2 of cells in {core_area:.1f} um2 of rows), "
                   f"target {low:g} to {high:g}%")
    taps = {}
    for part in components:
        if macros[part["master"]]["class"] == "CORE WELLTAP" and part["y"] is not None:
            taps.setdefault(round(part["y"], 3), []).append(part["x"] + macros[part["master"]]["size"][0] / 2)
    farthest = 0.0
    for site, x, y, count_x, count_y in design["rows"]:
        row_taps = sorted(taps.get(round(y, 3), []))
        if not row_taps:
            farthest = float("inf")
            break
        end = x + count_x * sites[site][0]
        gaps = [row_taps[0] - x, end - row_taps[-1]]
        gaps += [(right - left) / 2 for left, right in zip(row_taps, row_taps[1:])]
        farthest = max(farthest, max(gaps))
    checker.report("taps", farthest <= target["tap_distance_um"],
                   f"{sum(len(xs) for xs in taps.values())} taps, farthest row point {farthest:.1f} um "
                   f"from a tap in its row, at most {target['tap_distance_um']:g}")
    unplaced = [part["name"] for part in components if part["status"] == "UNPLACED"]
    checker.report("placement", not unplaced,
                   f"{len(components)} components, {len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    print("pins", flush=True)
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    edges = {"north": lambda r: r[3] == die[3], "south": lambda r: r[1] == die[1],
             "east": lambda r: r[2] == die[2], "west": lambda r: r[0] == die[0]}
    wrong_edge = []
    wrong_layer = []
    for pin in signal_pins:
        if not pin["placed"] or not pin["shapes"]:
            wrong_edge.append(pin["name"])
            continue
        layer, rect = pin["shapes"][0]
        if not any(edges[edge](rect) for edge in target["pin_edges"]):
            wrong_edge.append(pin["name"])
        if layer not in target["pin_layers"]:
            wrong_layer.append(pin["name"])
    checker.report("pin edge", not wrong_edge,
                   f"{len(signal_pins) - len(wrong_edge)} of {len(signal_pins)} signal pins on the "
                   f"{' or '.join(target['pin_edges'])} edge" + (f", not {' '.join(wrong_edge[:4])}" if wrong_edge else ""))
    checker.report("pin layer", not wrong_layer,
                   f"{len(wrong_layer)} signal pins off {' '.join(target['pin_layers'])}")
    order = pin_order(settings, signal_pins)
    placed = sorted((pin for pin in signal_pins if pin["shapes"]), key=lambda pin: pin["shapes"][0][1][0])
    placed_names = [pin["name"] for pin in placed]
    checker.report("pin order", order == placed_names,
                   "west to east as PIN_ORDER" if order == placed_names else
                   f"first difference at position {next((i for i, (a, b) in enumerate(zip(order, placed_names)) if a != b), min(len(order), len(placed_names)))}")
    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {layer for pin in supply_pins for layer, _ in pin["shapes"]}
    supply_uses = {pin["use"] for pin in supply_pins}
    checker.report("supply pins", supply_uses == {"POWER", "GROUND"} and supply_layers == {target["supply_pin_layer"]},
                   f"{len(supply_pins)} supply pins ({' '.join(sorted(supply_uses))}) on {' '.join(sorted(supply_layers)) or 'no layer'}")

    print("routing layers and keep-outs", flush=True)
    top = layers.index(target["top_layer"])
    used = design["wire_layers"] | {layer for pin in design["pins"] for layer, _ in pin["shapes"]}
    above = sorted(layer for layer in used if layer in layers and layers.index(layer) > top)
    checker.report("routing layers", not above,
                   f"wires and pins on {' '.join(sorted(used))}, highest allowed {target['top_layer']}")
    hard = [rect for kind, rect in design["blockages"] if kind == "PLACEMENT"]
    inside = []
    for part in components:
        if part["x"] is None or not hard:
            continue
        size = macros[part["master"]]["size"]
        for x1, y1, x2, y2 in hard:
            if part["x"] < x2 and x1 < part["x"] + size[0] and part["y"] < y2 and y1 < part["y"] + size[1]:
                inside.append(part["name"])
                break
    checker.report("placement keep-outs", not inside,
                   f"{len(hard)} placement blockages, {len(inside)} cells inside them")

    print("macros", flush=True)
    blocks = [part for part in components if macros[part["master"]]["class"].startswith("BLOCK")]
    if not target["macros"]:
        checker.report("macros", not blocks, f"{len(blocks)} macros, none planned")
    else:
        for pattern, orientations in target["macros"].items():
            matched = [part for part in blocks if fnmatch.fnmatchcase(part["name"], pattern)]
            wrong = [part["name"] for part in matched if part["orientation"] not in orientations]
            checker.report(f"macros {pattern}", matched and not wrong,
                           f"{len(matched)} placed, orientation {' or '.join(orientations)}"
                           + (f", wrong: {' '.join(wrong)}" if wrong else ""))
    if target["max_channel_um"] is not None:
        widest = 0.0
        for first in blocks:
            fw, fh = macros[first["master"]]["size"]
            for second in blocks:
                if second is first:
                    continue
                sw, sh = macros[second["master"]]["size"]
                overlap_y = min(first["y"] + fh, second["y"] + sh) - max(first["y"], second["y"])
                gap = second["x"] - (first["x"] + fw)
                if overlap_y > 0 and gap >= 0:
                    between = [other for other in blocks if other is not first and other is not second
                               and first["x"] + fw <= other["x"] < second["x"]]
                    if not between:
                        widest = max(widest, gap)
        checker.report("channels", widest <= target["max_channel_um"],
                       f"widest channel between macros {widest:.3f} um, at most {target['max_channel_um']:g}")

    print("scan", flush=True)
    exempt = settings.get("SCAN_EXEMPT_INSTANCES", "").split()
    scan = [part for part in components if SCAN_FLOPS.match(part["master"])]
    plain = [part for part in components if NON_SCAN_FLOPS.match(part["master"])]
    synchronizers = [part for part in plain if any(fnmatch.fnmatchcase(part["name"], pattern) for pattern in exempt)]
    others = [part["name"] for part in plain if part not in synchronizers]
    checker.report("scan flip-flops", len(scan) > 0, f"{len(scan)} scan flip-flops")
    checker.report("plain flip-flops", not others,
                   f"{len(plain)} plain flip-flops and latches, {len(synchronizers)} of them synchronizers"
                   + (f", such as {others[0]}" if others else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    target = TARGETS[arguments.design]
    checker = Checker()
    try:
        print(f"checking {arguments.def_file} and {arguments.settings} against the {arguments.design} targets", flush=True)
        settings = read_settings(arguments.settings)
        layers, sites, macros = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        check_settings(checker, settings, target, layers)
        check_layout(checker, design, settings, target, layers, sites, macros)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: the check could not run: {error}", flush=True)
        return 2
    if checker.failures:
        print(f"FAIL: {checker.failures} targets missed", flush=True)
        return 1
    print("PASS: every floorplan and scan target met", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
