#!/usr/bin/env python3
"""Spare cells for the gates of a metal-only ECO"""

import argparse
import csv
import gzip
import itertools
import json
import re
import sys

from eco_derive import compile_function, read_liberty_functions, read_netlist, tcl_value


# Layout
def read_def_places(path):
    """Return (units a um, {instance: (master, x, y)}, {port: (x, y)}) in um."""
    units = None
    instances = {}
    ports = {}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END "):
                if section == "pins" and pending:
                    record_pin(pending, ports, units)
                section, pending = None, ""
            elif section == "components":
                pending += line
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     pending, flags=re.S)
                    if match:
                        name = re.sub(r"\\(.)", r"\1", match.group(1))
                        instances[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
                    pending = ""
            elif section == "pins":
                if line.lstrip().startswith("- ") and pending:
                    record_pin(pending, ports, units)
                    pending = ""
                pending += line
    if units is None or not instances:
        raise SystemExit(f"eco: FAILED: {path} has no units or no placed components")
    return units, instances, ports


def record_pin(text, ports, units):
    name = re.match(r"\s*-\s+(\S+)", text).group(1)
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if place:
        ports[re.sub(r"\\(.)", r"\1", name)] = (int(place.group(1)) / units, int(place.group(2)) / units)


def read_def_layers(path, names):
    """Metal layers of the routes of the named nets: {net: set of layers}."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    layers = {}
    for entry in re.split(r"(?m)^(?=\s*- )", text[start:end]):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and re.sub(r"\\(.)", r"\1", match.group(1)) in names:
            layers[re.sub(r"\\(.)", r"\1", match.group(1))] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", entry))
    return layers


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, flags=re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Drive
def read_transitions(paths, cells):
    """Output transition tables of the named cells: {cell: [(slews, loads, rows)]}."""
    tables = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in cells:
            if cell in tables:
                continue
            match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
            if not match:
                continue
            following = re.search(r"\n\s*cell\s*\(", text[match.end():])
            body = text[match.end():match.end() + following.start()] if following else text[match.end():]
            found = []
            for table in re.finditer(r"(rise|fall)_transition\s*\((\w+)\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);"
                                     r"\s*index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]+)\);", body):
                if not table.group(2).startswith("delay_template"):
                    raise SystemExit(f"eco: FAILED: {cell} has a transition table on template {table.group(2)}")
                slews = [float(value) for value in table.group(3).split(",")]
                loads = [float(value) for value in table.group(4).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(5))]
                found.append((slews, loads, rows))
            if found:
                tables[cell] = found
    return tables


def read_pin_caps(paths, cells):
    """Input pin capacitances of the named cells in fF: {cell: {pin: fF}}."""
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in cells:
            if cell in caps:
                continue
            match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
            if not match:
                continue
            following = re.search(r"\n\s*cell\s*\(", text[match.end():])
            body = text[match.end():match.end() + following.start()] if following else text[match.end():]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 600]
                if re.search(r"direction\s*:\s*\"?input", head):
                    value = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", head)
                    if value:
                        pins[pin.group(1)] = float(value.group(1))
            caps[cell] = pins
    return caps


def read_spef_loads(path, names):
    """Total capacitance of the named nets in fF, from a SPEF with a name map in pF or fF."""
    index = {}
    loads = {}
    scale = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*") and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                name = re.sub(r"\\(.)", r"\1", name)
                if name in names:
                    index[key] = name
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = index.get(key, re.sub(r"\\(.)", r"\1", key))
                if name in names:
                    loads[name] = float(total) * scale
    return loads


def transition_at(tables, slew, load):
    """Largest output transition of the tables at the given input slew and load."""
    worst = 0.0
    for slews, loads, rows in tables:
        column = [interpolate(list(zip(slews, [row[index] for row in rows])), slew) for index in range(len(loads))]
        worst = max(worst, interpolate(list(zip(loads, column)), load))
    return worst


def interpolate(points, x):
    """Linear interpolation, and extrapolation past either end, of (x, y) points."""
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1 or (x1, y1) == points[-1]:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return points[-1][1]


def drive_load(tables, slew, transition):
    """Largest load at which every output transition at the given input slew stays within the limit."""
    load = float("inf")
    for slews, loads, rows in tables:
        column = [interpolate(list(zip(slews, [row[index] for row in rows])), slew) for index in range(len(loads))]
        load = min(load, interpolate(list(zip(column, loads)), transition))
    return load


# Kinds
def truth_table(function, inputs, values):
    """Output bits of a Liberty function for the given input values, one bit a row."""
    compiled = compile_function(function)
    bits = []
    for row in values:
        bits.append(eval(compiled, {}, {"v": dict(zip(inputs, row))}) & 1)
    return tuple(bits)


def pin_map(library, gate_cell, spare_cell):
    """Pins of the spare that take the gate's pins, or None where it can't compute the gate.

    Each input of the spare either stays on its tie net or takes one of the
    gate's inputs, several of them the same one where needed, such as an
    AOI21 with A1 and A2 joined for a NOR2. Of the ways that compute the
    gate, the one with the fewest joined pins, then the first in the order
    of the spare's pins, is taken."""
    inputs = library[gate_cell]["inputs"]
    gate_output, gate_function = next(iter(library[gate_cell]["outputs"].items()))
    spare_inputs = library[spare_cell]["inputs"]
    spare_output, spare_function = next(iter(library[spare_cell]["outputs"].items()))
    rows = list(itertools.product((0, 1), repeat=len(inputs)))
    wanted = truth_table(gate_function, inputs, rows)
    best = None
    for choice in itertools.product([None] + inputs, repeat=len(spare_inputs)):
        if set(inputs) - set(choice):
            continue
        values = [[row[inputs.index(source)] if source else 0 for source in choice] for row in rows]
        if truth_table(spare_function, spare_inputs, values) != wanted:
            continue
        joined = sum(1 for source in choice if source) - len(inputs)
        if best is None or joined < best[0]:
            best = (joined, choice)
    if best is None:
        return None
    mapping = {spare_pin: source for spare_pin, source in zip(spare_inputs, best[1]) if source}
    mapping[spare_output] = gate_output
    return mapping


def main():
    parser = argparse.ArgumentParser(description="Map the gates of an ECO onto free spare cells")
    parser.add_argument("--cut", required=True, help="the cut's description (JSON)")
    parser.add_argument("--mapped", required=True, help="the cut mapped onto the spare kinds")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--netlist", required=True, help="netlist of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells")
    parser.add_argument("--spares", required=True, help="spare list of the start database (TSV)")
    parser.add_argument("--transition", type=float, required=True, help="output transition allowed at SS, ps")
    parser.add_argument("--input-slew", type=float, required=True, help="input transition of the drivers, ps")
    parser.add_argument("--pin-load", type=float, required=True,
                        help="pin capacitance of the loads in a driver's reach as printed, fF")
    parser.add_argument("--parasitics", required=True, help="SPEF of the start database")
    parser.add_argument("--added-load", type=float, default=0.0,
                        help="capacitance added to the load of every start net, fF; for the fault run")
    parser.add_argument("--wire-cap", type=float, required=True, help="wire capacitance, fF/um")
    parser.add_argument("--detour", type=float, required=True, help="routed length over Manhattan distance")
    parser.add_argument("--port-driver", required=True, help="driver of an input port in the constraints")
    parser.add_argument("--search-limit", type=int, default=200000, help="steps of the search for spares")
    parser.add_argument("--refuse", help="spares that the mapping must not take, one a line with its reason (TSV)")
    parser.add_argument("--flop-clock", default="pclk", help="clock of the spare flip-flops for new registers")
    parser.add_argument("--flop-region", default="apb", help="region of the spare flip-flops for new registers")
    parser.add_argument("--prefix", default="eco_", help="prefix of new net names")
    parser.add_argument("--table", required=True, help="mapping table (TSV)")
    parser.add_argument("--usage", required=True, help="spares used and left by kind and region (TSV)")
    parser.add_argument("--tcl", required=True, help="the edit as a Tcl dictionary, for the layout tool")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--built", required=True, help="the cut as built from the spares (Verilog)")
    arguments = parser.parse_args()

    with open(arguments.cut) as handle:
        cut = json.load(handle)
    library = read_liberty_functions(arguments.lib)
    print(f"eco: reading {arguments.netlist} and {arguments.def_file}", flush=True)
    start_ports, start_instances = read_netlist(arguments.netlist)
    _, places, port_places = read_def_places(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    ports_of_cut, gates = read_netlist(arguments.mapped)

    # Pins of every start net
    # A pin stands at the centre of its cell, and a port at its pin.
    def centre(instance):
        if instance not in places:
            raise SystemExit(f"eco: FAILED: {instance} is not placed in {arguments.def_file}")
        master, x, y = places[instance]
        if master not in sizes:
            raise SystemExit(f"eco: FAILED: no LEF size of {master}")
        width, height = sizes[master]
        return (x + width / 2, y + height / 2)

    pins_of = {}
    for instance, (cell, pins) in start_instances.items():
        for pin, nets in pins.items():
            for net in nets:
                pins_of.setdefault(net, []).append((instance, pin))
    for port in start_ports:
        pins_of.setdefault(port, []).append(("port", port))
    net_driver = {}
    for instance, (cell, pins) in start_instances.items():
        for pin in library.get(cell, {}).get("outputs", {}):
            if pin in pins:
                net_driver[pins[pin][0]] = instance

    def point(pin):
        instance, name = pin
        if instance == "port":
            if name not in port_places:
                raise SystemExit(f"eco: FAILED: port {name} is not placed")
            return port_places[name]
        return centre(instance)

    # Read the spare list and hold each spare to its start connections
    # A free gate has every input on its group's tie net and no load on its
    # output. A free flip-flop has D on a tie net.
    with open(arguments.spares) as handle:
        spares = list(csv.DictReader(handle, delimiter="\t"))
    kind_of_cell = {}
    free = {}
    for spare in spares:
        name = spare["instance"]
        if name not in start_instances:
            raise SystemExit(f"eco: FAILED: spare {name} is not in {arguments.netlist}")
        cell, pins = start_instances[name]
        if cell != spare["cell"]:
            raise SystemExit(f"eco: FAILED: spare {name} is {cell} in the netlist, {spare['cell']} in the list")
        kind_of_cell.setdefault(cell, spare["kind"])
        info = library[cell]
        if spare["kind"] == "flop":
            usable = pins.get("D") == [spare["tie_net"]]
        elif spare["kind"] == "tielo":
            usable = False
        else:
            inputs_tied = all(pins.get(pin) == [spare["tie_net"]] for pin in info["inputs"])
            outputs_free = all(pin not in pins or len(pins_of.get(pins[pin][0], [])) == 1 for pin in info["outputs"])
            usable = inputs_tied and outputs_free
        if usable:
            free[name] = dict(spare, place=centre(name))
    print(f"eco: {len(free)} of {len(spares)} spares are free")

    # Leave out the refused spares
    # A spare whose new pins the route could not reach without a rule fault
    # is refused, with its reason, in the list that the stage reads.
    if arguments.refuse:
        with open(arguments.refuse) as handle:
            for line in handle:
                if not line.strip() or line.startswith("#"):
                    continue
                name = line.split("\t")[0].strip()
                if name not in start_instances:
                    raise SystemExit(f"eco: FAILED: refused spare {name} is not in {arguments.netlist}")
                if free.pop(name, None) is not None:
                    print(f"eco: {name} is refused: {line.split(chr(9), 1)[-1].strip()}")

    used = {}
    table = []
    failures = []

    def take(spare, anchor, points):
        entry = free.pop(spare)
        used[spare] = entry
        far = max((distance(entry["place"], other) for other in points), default=0.0)
        return entry, distance(entry["place"], anchor), far

    # Spare flip-flops for the new registers
    # The centre of the change is the mean of the changed registers, and
    # each new register, in the order of its name, takes the free spare
    # flip-flop of its clock and region nearest that centre.
    changed = [target for target in cut["targets"] if not target["new"]]
    if changed:
        middle = mean([centre(target["register"]) for target in changed])
    else:
        middle = mean([point(pin) for leaf in cut["leaves"] if leaf["kind"] == "net"
                       for net in leaf["nets"] for pin in pins_of.get(net, [])])
    flop_of = {}
    for register in sorted(cut["registers"], key=lambda entry: entry["name"]):
        choices = sorted((distance(entry["place"], middle), name) for name, entry in free.items()
                         if entry["kind"] == "flop" and entry["clock"] == arguments.flop_clock
                         and entry["region"] == arguments.flop_region)
        if not choices:
            raise SystemExit(f"eco: FAILED: no free {arguments.flop_clock} spare flip-flop in region "
                             f"{arguments.flop_region} for {register['name']}")
        entry, reach, _ = take(choices[0][1], middle, [])
        flop_of[register["name"]] = entry
        qn = start_instances[entry["instance"]][1]["QN"][0]
        table.append({"gate": register["name"], "function": register["cell"], "kind": "flop", "cell": entry["cell"],
                      "spare": entry["instance"],
                      "group": entry["group"], "region": entry["region"], "distance": reach, "farthest": 0.0,
                      "nets": f"QN={qn}"})
        print(f"eco: {register['name']} takes {entry['instance']}, {reach:.1f} um from the change's centre")
    places_of_change = [centre(target["register"]) for target in changed] + \
        [entry["place"] for entry in flop_of.values()]
    middle = mean(places_of_change)
    print(f"eco: the change's centre is at {middle[0]:.1f} {middle[1]:.1f} um")

    # Start net of each leaf
    # Each leaf reads the start net that the cut chose, and its place is
    # that net's pin nearest the change's centre.
    def nearest_pin(net):
        spots = [point(pin) for pin in pins_of.get(net, [])]
        if not spots:
            raise SystemExit(f"eco: FAILED: no pin on the start net {net}")
        return min(spots, key=lambda spot: (distance(spot, middle), spot))

    leaf_net = {}
    leaf_place = {}
    for leaf in cut["leaves"]:
        if leaf["kind"] == "register":
            entry = flop_of[leaf["register"]]
            leaf_net[leaf["port"]] = start_instances[entry["instance"]][1]["QN"][0]
            leaf_place[leaf["port"]] = entry["place"]
        else:
            leaf_net[leaf["port"]] = leaf["nets"][0]
            leaf_place[leaf["port"]] = nearest_pin(leaf["nets"][0])

    # Take out the inverters of leaves whose complement runs
    # An inverter that reads a leaf whose complement the start netlist
    # already carries is left out, and its loads read that net as the port
    # LEAF_not.
    complement_of = {leaf["port"]: leaf["complement"] for leaf in cut["leaves"] if leaf.get("complement")}
    renamed = {}
    for gate in sorted(gates):
        cell, pins = gates[gate]
        info = library[cell]
        if len(info["inputs"]) != 1 or truth_table(next(iter(info["outputs"].values())), info["inputs"],
                                                      [[0], [1]]) != (1, 0):
            continue
        source = pins[info["inputs"][0]][0]
        if source in complement_of:
            renamed[pins[next(iter(info["outputs"]))][0]] = f"{source}_not"
            leaf_net[f"{source}_not"] = complement_of[source]
            leaf_place[f"{source}_not"] = nearest_pin(complement_of[source])
            del gates[gate]
    for gate, (cell, pins) in gates.items():
        gates[gate] = (cell, {pin: [renamed.get(nets[0], nets[0])] for pin, nets in pins.items()})
    aliases = {output: source for output, source in renamed.items() if output in ports_of_cut}
    for source in sorted(set(renamed.values())):
        ports_of_cut[source] = "input"
    print(f"eco: {len(renamed)} inverters of leaves left out, their loads read the complement")

    # Nets of the edit
    # Leaf ports read their start nets, and every other net of the mapped
    # cut is new. A changed register's target is new too, and a new
    # register's target is its spare's D net.
    target_of_port = {target["port"]: target for target in cut["targets"] if target["port"]}
    net_name = dict(leaf_net)
    counter = 0
    for gate in sorted(gates):
        for pin, nets in gates[gate][1].items():
            if nets[0] not in net_name:
                counter += 1
                net_name[nets[0]] = f"{arguments.prefix}net_{counter}"
    for port, source in aliases.items():
        net_name[port] = leaf_net[source]
    for port, target in target_of_port.items():
        if port not in net_name:
            raise SystemExit(f"eco: FAILED: {port} has no driver in the mapped cut")

    def target_place(target):
        if target["new"]:
            return flop_of[target["register"]]["place"]
        return centre(target["register"])

    # Order the gates
    # A gate's level is one more than the highest level among the gates that
    # drive it, and gates go by level, then by name.
    driver_of = {}
    for gate, (cell, pins) in gates.items():
        for pin in library[cell]["outputs"]:
            if pin in pins:
                driver_of[pins[pin][0]] = gate
    levels = {}

    def level(gate):
        if gate not in levels:
            cell, pins = gates[gate]
            levels[gate] = 1 + max((level(driver_of[pins[pin][0]]) for pin in library[cell]["inputs"]
                                    if pin in pins and pins[pin][0] in driver_of), default=-1)
        return levels[gate]

    order = sorted(gates, key=lambda gate: (level(gate), gate))
    print(f"eco: {len(order)} gates in {1 + max(levels.values(), default=-1)} levels")

    # Reach of each driver
    # A net may run from its driver to a load no farther than the driver's
    # reach, which keeps the driver's output transition at SS within the
    # share of the limit that the specification derives.
    drivers = set(kind_of_cell) | {start_instances[net_driver[leaf]][0] for leaf in leaf_net.values()
                                    if leaf in net_driver} | {arguments.port_driver}
    tables = read_transitions(arguments.lib, drivers)
    reach_of = {}
    load_of = {}
    for cell in sorted(drivers):
        if not library[cell]["inputs"]:
            reach_of[cell] = float("inf")
            continue
        if cell not in tables:
            raise SystemExit(f"eco: FAILED: no transition table of {cell}")
        load_of[cell] = drive_load(tables[cell], arguments.input_slew, arguments.transition)
        reach_of[cell] = max(0.0, (load_of[cell] - arguments.pin_load) / arguments.wire_cap / arguments.detour)
    for cell in sorted(kind_of_cell):
        if cell in load_of:
            print(f"eco: reach of {cell}: {reach_of[cell]:.1f} um, {arguments.transition:.0f} ps at "
                  f"{load_of[cell]:.2f} fF")
    for port in sorted(leaf_net, key=lambda name: int(name.split("_")[1])):
        place = leaf_place[port]
        driver = start_instances[net_driver[leaf_net[port]]][0] if leaf_net[port] in net_driver else "a port"
        print(f"eco: {port} reads {leaf_net[port]} at {place[0]:.1f} {place[1]:.1f} um, driven by {driver}")

    def leaf_reach(port):
        net = leaf_net[port]
        return reach_of[start_instances[net_driver[net]][0]] if net in net_driver else reach_of[arguments.port_driver]

    # What each spare kind can stand for
    # A spare can take a gate whose function it computes with its other
    # inputs left on its group's tie net, such as an AOI21 for a NAND2.
    stand_in = {}
    for cell in {gates[gate][0] for gate in gates}:
        for spare_cell, kind in kind_of_cell.items():
            if kind != "flop" and library[spare_cell]["inputs"]:
                mapping = pin_map(library, cell, spare_cell)
                if mapping is not None:
                    stand_in[(cell, spare_cell)] = mapping

    # Connections of each gate
    # Inputs come from leaves, at their places, or from other gates; the
    # output goes to registers, at their places, or to other gates. Each net
    # must stay within the reach of its driver.
    fixed_inputs = {}
    gate_inputs = {}
    loads_of = {}
    gate_loads = {}
    for gate in order:
        cell, pins = gates[gate]
        if cell not in kind_of_cell:
            raise SystemExit(f"eco: FAILED: {gate} is a {cell}, which is no spare kind")
        fixed_inputs[gate] = [(leaf_place[pins[pin][0]], leaf_reach(pins[pin][0])) for pin in library[cell]["inputs"]
                              if pins[pin][0] in leaf_place]
        gate_inputs[gate] = sorted({driver_of[pins[pin][0]] for pin in library[cell]["inputs"]
                                    if pins[pin][0] in driver_of})
        loads_of[gate] = [target_place(target_of_port[pins[pin][0]]) for pin in library[cell]["outputs"]
                          if pin in pins and pins[pin][0] in target_of_port]
        gate_loads[gate] = []
    for gate in order:
        for driver in gate_inputs[gate]:
            gate_loads[driver].append(gate)

    # Load of each net after the change
    # A driver may take the load at which its output transition at SS
    # reaches the share of the limit that the specification derives. A net
    # of the spare top starts from its extracted wire and its pins, and each
    # new pin adds its own capacitance and a wire from the net's nearest pin.
    # A new net adds, for each load, its pin and a wire from the driver.
    caps = read_pin_caps(arguments.lib, set(kind_of_cell) | {cell for cell, _ in start_instances.values()})
    start_nets = set(leaf_net.values()) | {leaf_net[target["leaf"]] for target in cut["targets"] if not target["port"]}
    spef = read_spef_loads(arguments.parasitics, start_nets)
    missing = sorted(net for net in start_nets if net not in spef and len(pins_of.get(net, [])) > 1)
    if missing:
        raise SystemExit(f"eco: FAILED: no parasitics of the start nets {missing[:5]} in {arguments.parasitics}")
    start_load = {}
    for net in start_nets:
        pins_load = sum(caps.get(start_instances[instance][0], {}).get(pin, 0.0) for instance, pin in pins_of[net]
                        if instance != "port" and pin in library[start_instances[instance][0]]["inputs"])
        start_load[net] = spef.get(net, 0.0) + pins_load + arguments.added_load
    start_points = {net: [point(pin) for pin in pins_of[net]] for net in start_nets}
    spare_place = {name: entry["place"] for name, entry in free.items()}
    spare_cell = {name: entry["cell"] for name, entry in free.items()}
    per_um = arguments.wire_cap * arguments.detour

    def register_load(target):
        if target["new"]:
            entry = flop_of[target["register"]]
            return entry["place"], caps[entry["cell"]]["D"]
        return centre(target["register"]), caps[start_instances[target["register"]][0]][target["pin"]]

    members = {}
    for gate in order:
        cell, pins = gates[gate]
        for pin in library[cell]["inputs"]:
            net = pins[pin][0]
            key = ("start", leaf_net[net]) if net in leaf_net else ("cut", net)
            members.setdefault(key, {"driver": None, "loads": [], "fixed": []})["loads"].append((gate, pin))
        for pin in library[cell]["outputs"]:
            if pin in pins:
                key = ("cut", pins[pin][0])
                members.setdefault(key, {"driver": None, "loads": [], "fixed": []})["driver"] = gate
    for target in cut["targets"]:
        key = ("cut", target["port"]) if target["port"] else ("start", leaf_net[target["leaf"]])
        members.setdefault(key, {"driver": None, "loads": [], "fixed": []})["fixed"].append(register_load(target))
    nets_of_gate = {gate: [key for key, entry in members.items()
                           if entry["driver"] == gate or any(load == gate for load, _ in entry["loads"])]
                    for gate in order}

    def pin_load(gate, pin, name):
        mapping = stand_in[(gates[gate][0], spare_cell[name])]
        return sum(caps[spare_cell[name]][spare_pin] for spare_pin, gate_pin in mapping.items() if gate_pin == pin)

    def net_load(key, taken):
        """(load, limit) in fF of a net with the spares placed so far, or None before its driver is placed."""
        entry = members[key]
        if key[0] == "start":
            net = key[1]
            load = start_load[net]
            limit = load_of[start_instances[net_driver[net]][0] if net in net_driver else arguments.port_driver]

            def reach(place):
                return min(distance(place, spot) for spot in start_points[net])
        else:
            if entry["driver"] not in taken:
                return None
            origin = spare_place[taken[entry["driver"]]]
            load = 0.0
            limit = load_of[spare_cell[taken[entry["driver"]]]]

            def reach(place):
                return distance(place, origin)
        for gate, pin in entry["loads"]:
            if gate in taken:
                load += pin_load(gate, pin, taken[gate]) + per_um * reach(spare_place[taken[gate]])
        for place, cap in entry["fixed"]:
            load += cap + per_um * reach(place)
        return load, limit

    def fits(gate, name, taken):
        trial = dict(taken)
        trial[gate] = name
        for key in nets_of_gate[gate]:
            result = net_load(key, trial)
            if result is not None and result[0] > result[1]:
                return False
        return True

    # Spares that a gate may take on its own
    # A spare must compute the gate and keep the loads of its input nets of
    # the spare top, and of its output net to the registers that it drives,
    # within their limits.
    candidates = {}
    for gate in order:
        cell = gates[gate][0]
        found = []
        for name, entry in free.items():
            if entry["kind"] == "flop" or (cell, entry["cell"]) not in stand_in:
                continue
            if fits(gate, name, {}):
                found.append(name)
        if not found:
            failures.append(f"{gate} ({cell}) finds no free spare within the reach of its leaves and registers")
        print(f"eco: {gate} ({cell}) can take {len(found)} spares on its own")
        candidates[gate] = found
    if failures:
        for failure in failures:
            print(f"eco: FAILED: {failure}")
        raise SystemExit(f"eco: FAILED: {len(failures)} gates find no spare within the reach")

    def ranked(gate, taken, used):
        cell = gates[gate][0]
        points = [place for place, _ in fixed_inputs[gate]] + loads_of[gate] + \
            [free[taken[other]]["place"] for other in gate_inputs[gate] + gate_loads[gate] if other in taken]
        anchor = mean(points) if points else middle
        choices = [(free[name]["cell"] != cell, distance(free[name]["place"], anchor), name)
                   for name in candidates[gate] if name not in used and fits(gate, name, taken)]
        return anchor, points, sorted(choices)

    # Take the nearest spare for each gate
    # The gate with the fewest spares left that fit goes next, ties by level
    # and name, and takes the spare that the rule ranks first: one of its
    # own kind before one of another kind that computes it, then the one
    # nearest the mean of its connections placed so far, then by name. A
    # spare is taken only if every other gate can still find one; otherwise
    # the next in rank is tried, going back to earlier gates where needed.
    # The search gives up after arguments.search_limit steps.
    taken = {}
    claimed = set()
    steps = 0

    def search():
        nonlocal steps
        left = [gate for gate in order if gate not in taken]
        if not left:
            return True
        options = {}
        for gate in left:
            options[gate] = sum(1 for candidate in candidates[gate]
                                if candidate not in claimed and fits(gate, candidate, taken))
            if not options[gate]:
                return False
        gate = min(left, key=lambda other: (options[other], order.index(other)))
        for _, _, name in ranked(gate, taken, claimed)[2]:
            steps += 1
            if steps > arguments.search_limit:
                raise SystemExit(f"eco: FAILED: the search for spares gave up after {arguments.search_limit} steps")
            taken[gate] = name
            claimed.add(name)
            if search():
                return True
            del taken[gate]
            claimed.discard(name)
        return False

    if not search():
        raise SystemExit("eco: FAILED: no choice of spares keeps every net within the reach of its driver")
    print(f"eco: spares found in {steps} steps of the search")

    # Shorten the wire
    # The change's wire is the sum of the distances from each driver to
    # each of its loads. Gate by gate, in the same order, a gate moves to
    # another spare that can take it, free or held by a gate that can take
    # its own in exchange, where that shortens the wire most and keeps every
    # net within its reach, until no move shortens it.
    def wire():
        total = 0.0
        for gate in order:
            place = free[taken[gate]]["place"]
            total += sum(distance(place, other) for other, _ in fixed_inputs[gate])
            total += sum(distance(place, other) for other in loads_of[gate])
            total += sum(distance(place, free[taken[driver]]["place"]) for driver in gate_inputs[gate])
        return total

    holder = {name: gate for gate, name in taken.items()}
    before = wire()
    moves = 0
    improved = True
    while improved and moves < arguments.search_limit:
        improved = False
        for gate in order:
            current = taken[gate]
            best = (0.0, None)
            for name in candidates[gate]:
                if name == current:
                    continue
                other = holder.get(name)
                if other is not None and current not in candidates[other]:
                    continue
                taken[gate] = name
                if other is not None:
                    taken[other] = current
                fine = fits(gate, name, taken) and (other is None or fits(other, current, taken))
                after = wire() if fine else None
                taken[gate] = current
                if other is not None:
                    taken[other] = name
                if fine and before - after > best[0] + 1e-6:
                    best = (before - after, name)
            if best[1] is not None:
                name = best[1]
                other = holder.get(name)
                taken[gate] = name
                holder[name] = gate
                if other is not None:
                    taken[other] = current
                    holder[current] = other
                else:
                    del holder[current]
                before -= best[0]
                moves += 1
                improved = True
    print(f"eco: {moves} moves shortened the change's wire to {before:.1f} um")

    anchors = {}
    for position, gate in enumerate(order):
        anchors[gate] = ranked(gate, {other: taken[other] for other in order[:position]}, set())[:2]
    spare_of = {}
    pins_of_spare = {}
    for gate in order:
        cell, pins = gates[gate]
        name = taken[gate]
        mapping = stand_in[(cell, free[name]["cell"])]
        entry, reach, far = take(name, *anchors[gate])
        spare_of[gate] = entry
        pins_of_spare[gate] = {spare_pin: pins[gate_pin][0] for spare_pin, gate_pin in mapping.items()}
        connections = " ".join(f"{pin}={net_name[net]}" for pin, net in sorted(pins_of_spare[gate].items()))
        table.append({"gate": gate, "function": cell, "kind": entry["kind"], "cell": entry["cell"],
                      "spare": entry["instance"],
                      "group": entry["group"], "region": entry["region"], "distance": reach, "farthest": far,
                      "nets": connections})
        stands = "" if entry["cell"] == cell else f", standing for a {cell}"
        print(f"eco: {gate} ({entry['kind']}{stands}) takes {entry['instance']} in {entry['region']}, "
              f"{reach:.1f} um from its connections' centre, farthest connection {far:.1f} um")

    # Report the load of each changed net
    # The transition is read from the driver's tables at the estimated load
    # and the input transition of the reach.
    worst = 0.0
    for key in sorted(members, key=lambda item: (item[0], item[1])):
        load, limit = net_load(key, taken)
        net = key[1] if key[0] == "start" else net_name.get(key[1], key[1])
        if key[0] == "start":
            driver = start_instances[net_driver[key[1]]][0] if key[1] in net_driver else arguments.port_driver
            start = f"{start_load[key[1]]:.1f} fF at the start, "
        else:
            driver = spare_cell[taken[members[key]["driver"]]]
            start = ""
        slew = transition_at(tables[driver], arguments.input_slew, load)
        worst = max(worst, slew)
        print(f"eco: net {net} ({driver}): {start}{load:.1f} of {limit:.1f} fF after the change, about {slew:.0f} ps")
    print(f"eco: the largest estimated transition of a changed net is {worst:.0f} ps")

    # Write the cut as built from the spares
    # Each spare keeps its own cell, and the inputs that stay on its tie net
    # read a net that nothing drives, which the proof takes as 0.
    lines = ["// Cut as built from the spares, written by scripts/eco_spares.py", f"module {cut['module']} (" +
             ", ".join(list(ports_of_cut)) + ");"]
    lines += [f"  {direction} {port};" for port, direction in ports_of_cut.items()]
    for gate in order:
        entry = spare_of[gate]
        connections = dict(pins_of_spare[gate])
        for pin in library[entry["cell"]]["inputs"]:
            connections.setdefault(pin, "tie_low")
        body = ", ".join(f".{pin}({net})" for pin, net in sorted(connections.items()))
        lines.append(f"  {entry['cell']} {entry['instance']} ({body});")
    for port, source in sorted(aliases.items()):
        lines.append(f"  assign {port} = {source};")
    lines.append("endmodule")
    with open(arguments.built, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the edit
    # Each used gate leaves its tie net for the cut's nets, each used
    # flip-flop's D leaves its tie net for its target, and each changed
    # register's input moves to its new driver.
    changed_nets = set()
    edit_gates = []
    for gate in order:
        entry = spare_of[gate]
        connections = {pin: net_name[net] for pin, net in pins_of_spare[gate].items()}
        edit_gates.append({"spare": entry["instance"], "cell": entry["cell"], "tie_net": entry["tie_net"],
                           "pins": connections})
        changed_nets.update(connections.values())
        changed_nets.add(entry["tie_net"])
    edit_flops = []
    rewires = []
    for target in cut["targets"]:
        net = net_name[target["port"]] if target["port"] else leaf_net[target["leaf"]]
        changed_nets.add(net)
        if target["new"]:
            entry = flop_of[target["register"]]
            qn = start_instances[entry["instance"]][1]["QN"][0]
            edit_flops.append({"spare": entry["instance"], "register": target["register"], "tie_net": entry["tie_net"],
                               "d_net": net, "qn_net": qn})
            changed_nets.update((entry["tie_net"], qn))
        else:
            rewires.append({"instance": target["register"], "pin": target["pin"], "old_net": target["old_net"],
                            "net": net})
            changed_nets.add(target["old_net"])
    edit = {"flops": edit_flops, "gates": edit_gates, "rewires": rewires}
    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by scripts/eco_spares.py from the mapped cut and the spare list\n")
        handle.write("set edit " + tcl_value(edit) + "\n")
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(sorted(changed_nets)) + "\n")

    # Report the layers of the changed start nets
    # A start net that changes its pins has wires of its own, which a route
    # of the whole net would take off every layer that they use.
    start_changed = sorted(net for net in changed_nets if net in pins_of)
    layers = read_def_layers(arguments.def_file, set(start_changed))
    high = [net for net in start_changed if any(int(layer[1:]) > 3 for layer in layers.get(net, ()))]
    top = max((int(layer[1:]) for net in start_changed for layer in layers.get(net, ())), default=0)
    print(f"eco: {len(start_changed)} changed nets of the start, {len(high)} of them with wires above M3, up to M{top}")
    for net in start_changed:
        print(f"eco: changed start net {net}: {' '.join(sorted(layers.get(net, ())))}")

    # Write the table and the spares used and left
    columns = ["gate", "function", "kind", "cell", "spare", "group", "region", "distance", "farthest", "nets"]
    with open(arguments.table, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in table:
            handle.write("\t".join(f"{row[column]:.1f}" if isinstance(row[column], float) else str(row[column])
                                   for column in columns) + "\n")
    regions = sorted({spare["region"] for spare in spares})
    kinds = sorted({spare["kind"] for spare in spares})
    with open(arguments.usage, "w") as handle:
        handle.write("kind\t" + "\t".join(f"{region} used\t{region} left" for region in regions) + "\n")
        for kind in kinds:
            cells = []
            for region in regions:
                cells.append(sum(1 for entry in used.values() if entry["kind"] == kind and entry["region"] == region))
                cells.append(sum(1 for entry in free.values() if entry["kind"] == kind and entry["region"] == region))
            handle.write(kind + "\t" + "\t".join(str(count) for count in cells) + "\n")
    print(f"eco: {len(used)} spares used ({len(edit_flops)} flip-flops, {len(edit_gates)} gates), "
          f"{len(rewires)} register inputs moved, {len(changed_nets)} changed nets; wrote {arguments.table}")


if __name__ == "__main__":
    sys.exit(main())
