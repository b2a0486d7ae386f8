#!/usr/bin/env python3
"""Fan-in cut of a metal-only ECO"""

import argparse
import itertools
import json
import re
import sys

import numpy as np

from eco_derive import MACROS, Simulation, compare_netlists, read_netlist, signature
from eco_spares import read_def_places, read_lef_sizes


def verilog_function(expression, names):
    """Turn a Liberty function into a Verilog expression over the given pin names."""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"\x00{match.group(1)}\x01", text)
    text = re.sub(r"(\x00\w+\x01)\s*'", r"~\1", text)
    text = re.sub(r"\)\s*(?=\x00|\(|~)", ") & ", text)
    text = re.sub(r"\x01\s+(?=\x00|\(|~)", "\x01 & ", text)
    text = re.sub(r"\x00(\w+)\x01", lambda match: names[match.group(1)], text)
    return " ".join(text.split())


def group_nets(simulation, nets, skip):
    """Nets of the start netlist by function, without constants and skipped drivers."""
    zero = signature(np.zeros(simulation.words, dtype=np.uint64))
    ones = signature(~np.zeros(simulation.words, dtype=np.uint64))
    groups = {}
    for net in nets:
        driver = simulation.driver.get(net)
        if driver and skip.match(driver[0]):
            continue
        simulation.evaluate(net)
        key = signature(simulation.values[net])
        if key in (zero, ones):
            continue
        groups.setdefault(key, []).append(net)
    return groups


def cut(arguments):
    compared = compare_netlists(arguments)
    library, new, old = compared.library, compared.new, compared.old
    spare = re.compile(arguments.spare)

    # Start nets by function
    # Every driven net and input port counts, but the spares' own nets and
    # constants, which the cut takes from tie cells.
    start_nets = [net for net in old.driver] + [port for port, direction in compared.old_ports.items()
                                                if direction == "input" and port not in compared.constants
                                                and re.sub(r"\[\d+\]$", "", port) not in compared.constants]
    groups = group_nets(old, sorted(set(start_nets)), spare)
    print(f"eco: {len(groups)} functions among the start netlist's nets")

    # New registers and their outputs
    registers = {}
    for key in compared.added:
        name = key[len("reg:"):].rsplit("/", 1)[0]
        cell, pins = compared.new_instances[name]
        outputs = [pin for pin in library[cell]["outputs"] if pin in pins]
        if outputs != ["QN"]:
            raise SystemExit(f"eco: FAILED: new register {name} ({cell}) must have QN alone, as the spare flip-flop")
        registers[name] = {"cell": cell, "qn": pins["QN"][0]}
    register_outputs = {entry["qn"]: name for name, entry in registers.items()}

    # Walk back from a net to the cut
    # A net stops the walk where it equals a start net or its complement, is
    # a new register's output or a constant. The walk returns the synthesized
    # cells behind the net and the leaves where it stopped.
    zero = signature(np.zeros(arguments.words, dtype=np.uint64))
    ones = signature(~np.zeros(arguments.words, dtype=np.uint64))
    walked = {}

    def leaf_of(net):
        new.evaluate(net)
        value = new.values[net]
        if net in register_outputs:
            return {"kind": "register", "register": register_outputs[net], "invert": False}
        if signature(value) in (zero, ones):
            return {"kind": "constant", "value": int(signature(value) == ones)}
        if signature(value) in groups or signature(~value) in groups:
            return {"kind": "net", "true": groups.get(signature(value), []),
                    "complement": groups.get(signature(~value), [])}
        return None

    def cone(net):
        if net in walked:
            return walked[net]
        found_cells = {}
        found_leaves = {}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = leaf_of(current)
            if leaf is not None:
                found_leaves[current] = leaf
                continue
            if current not in new.driver:
                raise SystemExit(f"eco: FAILED: {current} has no driver and matches no start net")
            name, _ = new.driver[current]
            cell, pins = new.instances[name]
            if cell in MACROS or library[cell]["sequential"]:
                raise SystemExit(f"eco: FAILED: {current}, output of {name}, matches no start net")
            found_cells[name] = (cell, pins)
            stack.extend(pins[pin][0] for pin in library[cell]["inputs"] if pin in pins)
        walked[net] = (found_cells, found_leaves)
        return walked[net]

    leaves = {}
    cells = {}

    def visit(net):
        found_cells, found_leaves = cone(net)
        cells.update(found_cells)
        leaves.update(found_leaves)

    # Widen an old next state
    # Where the new next state only adds ones to the old one, the target can
    # be the old net ORed with a product of up to three literals, nets of the
    # new cut or their complements, or of four where all four are leaves.
    # The product that needs the fewest cells wins, and the widened form
    # only where it needs fewer than the whole cut, so that the old cone
    # stays in use and only the difference is built. Four leaves let a read
    # take the start netlist's own address decode instead of a new one.
    def widen(net, old_net):
        old.evaluate(old_net)
        target = new.values[net]
        before = old.values[old_net]
        if (before & ~target).any():
            return None
        extra = target & ~before
        candidates = set()
        for name, (cell, pins) in cone(net)[0].items():
            candidates.update(pins[pin][0] for pin in library[cell]["inputs"] if pin in pins)
        candidates.discard(net)
        literals = []
        for candidate in sorted(candidates):
            for invert in (False, True):
                value = ~new.values[candidate] if invert else new.values[candidate]
                if not (extra & ~value).any():
                    literals.append((candidate, invert, value))
        best = None
        for size in (1, 2, 3, 4):
            for group in itertools.combinations(literals, size):
                if size == 4 and any(cone(candidate)[0] for candidate, _, _ in group):
                    continue
                product = group[0][2].copy()
                for literal in group[1:]:
                    product &= literal[2]
                if (product & ~target).any():
                    continue
                needed = set()
                for candidate, _, _ in group:
                    needed.update(cone(candidate)[0])
                if best is None or len(needed) < best[0]:
                    best = (len(needed), [(candidate, invert) for candidate, invert, _ in group])
        if best is None or best[0] + 1 >= len(cone(net)[0]):
            return None
        return best[1]

    targets = []
    for key in sorted(compared.added) + sorted(compared.changed):
        name, pin = key[len("reg:"):].rsplit("/", 1)
        net = new.observed[key]
        entry = {"key": key, "register": name, "pin": pin, "net": net, "new": key in compared.added}
        if key in compared.changed:
            entry["old_net"] = old.observed[key]
            product = widen(net, entry["old_net"])
            if product is not None:
                entry["widened"] = [{"net": literal, "invert": invert} for literal, invert in product]
                leaves["old:" + entry["old_net"]] = {"kind": "net", "true": [entry["old_net"]], "complement": []}
                for literal, _ in product:
                    visit(literal)
                print(f"eco: {name}/{pin} is its old next state or a product of {len(product)} literals")
        if "widened" not in entry:
            visit(net)
        targets.append(entry)
    print(f"eco: {len(targets)} targets, {len(cells)} synthesized cells in their cut, {len(leaves)} leaves")

    # Name the cut's ports and wires
    # A leaf port stands for one start function or one new register's
    # output, whatever the polarity in which the cut reads it. Ports come in
    # the order of their first start net or register, then the targets in
    # the order of their registers. A target that is itself a leaf of its
    # own polarity needs no gate and stays out of the module.
    def source_of(leaf):
        return leaf["register"] if leaf["kind"] == "register" else min(leaf["true"] + leaf["complement"])

    sources = {}
    for net, leaf in leaves.items():
        if leaf["kind"] != "constant":
            sources.setdefault(source_of(leaf), leaf)

    # Read each leaf from the start net nearest the change
    # Of the start nets that carry a leaf's function or its complement, the
    # one with a pin nearest the centre of the changed registers is read, so
    # that the cut reads a signal where it already runs. A tie goes to the
    # true polarity, then to the net's name. Pins of macros don't count. An
    # input port's own net is never read, because a port must meet its
    # buffer and no logic.
    _, places, port_places = read_def_places(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)

    def centre(instance):
        master, x, y = places[instance]
        width, height = sizes[master]
        return (x + width / 2, y + height / 2)

    pins_of = {}
    for instance, (cell, pins) in compared.old_instances.items():
        if instance in places and places[instance][0] in sizes:
            for nets in pins.values():
                for net in nets:
                    pins_of.setdefault(net, []).append(centre(instance))
    for port, place in port_places.items():
        pins_of.setdefault(port, []).append(place)
    anchors = [centre(target["register"]) for target in targets if not target["new"]]
    if not anchors:
        modules = {target["register"].rsplit(".", 1)[0] + "." for target in targets}
        anchors = [centre(name) for name, (cell, _) in compared.old_instances.items()
                   if cell in library and library[cell]["sequential"] and name in places
                   and any(name.startswith(module) for module in modules)]
    middle = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    print(f"eco: the changed registers' centre is at {middle[0]:.1f} {middle[1]:.1f} um")
    input_ports = {port for port, direction in compared.old_ports.items() if direction == "input"}

    def nearest(nets):
        best = None
        for net in nets:
            if net in input_ports:
                continue
            for place in pins_of.get(net, []):
                key = (abs(place[0] - middle[0]) + abs(place[1] - middle[1]), net)
                if best is None or key < best:
                    best = key
        return best

    chosen = {}
    opposite = {}
    for source, leaf in sources.items():
        if leaf["kind"] != "net":
            continue
        true, complement = nearest(leaf["true"]), nearest(leaf["complement"])
        if true is None and complement is None:
            raise SystemExit(f"eco: FAILED: no placed pin on the start nets of {source} but input ports")
        if complement is None or (true is not None and true[0] <= complement[0]):
            chosen[source], opposite[source] = true[1], complement[1] if complement else None
        else:
            chosen[source], opposite[source] = complement[1], true[1] if true else None
    for net, leaf in leaves.items():
        if leaf["kind"] == "net":
            leaf["net"] = chosen[source_of(leaf)]
            leaf["invert"] = leaf["net"] in leaf["complement"]
    port_of = {source: f"leaf_{number}" for number, source in enumerate(sorted(sources))}
    inputs = [port_of[source] for source in sorted(sources)]
    outputs = []
    for number, target in enumerate(targets):
        leaf = leaves.get(target["net"]) if "widened" not in target else None
        if leaf is not None and leaf["kind"] != "constant" and not leaf["invert"]:
            target["port"] = None
            target["leaf"] = port_of[source_of(leaf)]
            continue
        target["port"] = f"target_{number}"
        outputs.append(target["port"])
    wires = {}
    for name in sorted(cells):
        for pin, nets in cells[name][1].items():
            if pin in library[cells[name][0]]["outputs"] and nets[0] not in wires:
                wires[nets[0]] = f"cut_{len(wires)}"

    def operand(net):
        leaf = leaves.get(net)
        if leaf is None:
            return wires[net]
        if leaf["kind"] == "constant":
            return f"1'b{leaf['value']}"
        port = port_of[source_of(leaf)]
        return f"~{port}" if leaf["invert"] else port

    # Write the cut as a module of plain assignments
    lines = [f"// Cut of the ECO, written by scripts/eco_cut.py from {arguments.new}",
             f"module {arguments.module} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {wire};" for wire in wires.values()]
    for name in sorted(cells):
        cell, pins = cells[name]
        names = {pin: operand(pins[pin][0]) for pin in library[cell]["inputs"] if pin in pins}
        for pin, function in library[cell]["outputs"].items():
            if pin in pins and pins[pin][0] in wires:
                lines.append(f"  assign {wires[pins[pin][0]]} = {verilog_function(function, names)};")
    for target in targets:
        if target["port"] and "widened" in target:
            product = " & ".join(f"~{operand(literal['net'])}" if literal["invert"] else operand(literal["net"])
                                 for literal in target["widened"])
            old_leaf = leaves["old:" + target["old_net"]]
            lines.append(f"  assign {target['port']} = {port_of[source_of(old_leaf)]} | ({product});")
        elif target["port"]:
            lines.append(f"  assign {target['port']} = {operand(target['net'])};")
    lines.append("endmodule")
    with open(arguments.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    description = {
        "module": arguments.module,
        "registers": [{"name": name, **entry, "leaf": port_of.get(name)} for name, entry in sorted(registers.items())],
        "leaves": [{"port": port_of[source], **({"kind": "register", "register": source} if leaf["kind"] == "register"
                                                else {"kind": "net", "nets": [chosen[source]],
                                                      "complement": opposite[source],
                                                      "others": len(leaf["true"]) + len(leaf["complement"]) - 1})}
                   for source, leaf in sorted(sources.items())],
        "targets": targets,
        "cells": {name: {"cell": cell, "pins": {pin: nets[0] for pin, nets in pins.items()}}
                  for name, (cell, pins) in sorted(cells.items())},
        "wires": wires,
    }
    with open(arguments.output, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    for leaf in description["leaves"]:
        shown = (f"{leaf['nets'][0]}, of {leaf['others'] + 1} start nets of its function or complement"
                 if leaf["kind"] == "net" else f"new register {leaf['register']}")
        print(f"eco: {leaf['port']}: {shown}")
    for target in targets:
        print(f"eco: {target['port'] or target['leaf']} drives {target['register']}/{target['pin']}"
              f"{' (new register)' if target['new'] else ''}")
    print(f"eco: wrote {arguments.verilog} ({len(inputs)} inputs, {len(outputs)} outputs, {len(cells)} cells) "
          f"and {arguments.output}")


def read_cut(path):
    """Assignments of the written cut: {net: (expression, compiled over a dict 'v')}."""
    with open(path) as handle:
        text = handle.read()
    assignments = {}
    for net, expression in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);\s*$", text, flags=re.M):
        python = expression.replace("1'b0", "ZERO").replace("1'b1", "ONE")
        python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
        assignments[net] = (expression, compile(python, net, "eval"))
    return assignments


def evaluate_cut(assignments, net, values):
    """Value of one net of the cut, its wires evaluated first."""
    if net not in values:
        expression, compiled = assignments[net]
        for name in re.findall(r"\b(cut_\d+)\b", expression):
            evaluate_cut(assignments, name, values)
        values[net] = np.asarray(eval(compiled, {}, {"v": values}), dtype=np.uint64)
    return values[net]


def support(assignments, net):
    """Leaf ports that a net of the cut reads."""
    found = set()
    for name in re.findall(r"\b(leaf_\d+|cut_\d+)\b", assignments[net][0]):
        found |= {name} if name.startswith("leaf_") else support(assignments, name)
    return found


def mapped_support(instances, library, net):
    """Leaf ports behind a net of the mapped cut."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin in library[cell]["outputs"]:
            if pin in pins:
                driver[pins[pin][0]] = (cell, pins)
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("leaf_"):
            found.add(current)
        elif current in driver:
            cell, pins = driver[current]
            stack.extend(pins[pin][0] for pin in library[cell]["inputs"] if pin in pins)
    return found


def enumerate_inputs(names):
    """Every combination of the named inputs, one bit a vector."""
    count = len(names)
    words = max(1, (1 << count) // 64)
    index = np.arange(words * 64, dtype=np.uint64)
    values = {}
    for position, name in enumerate(names):
        bits = ((index >> np.uint64(position)) & np.uint64(1)).astype(bool).reshape(words, 64)
        values[name] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(-1)
    return words, values


def check(arguments):
    with open(arguments.cut) as handle:
        description = json.load(handle)
    compared = compare_netlists(arguments)
    library = compared.library

    # Read the mapped cut
    # An input LEAF_not is the complement of LEAF, read from the start net of
    # that polarity, and an output may be a plain assignment of an input.
    with open(arguments.mapped) as handle:
        text = handle.read()
    aliases = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*(\w+)\s*;\s*$", text, flags=re.M))
    plain = re.sub(r"^\s*assign\s+\w+\s*=\s*\w+\s*;\s*$", "", text, flags=re.M)
    with open(arguments.mapped + ".plain", "w") as handle:
        handle.write(plain)
    ports, instances = read_netlist(arguments.mapped + ".plain")
    foreign = sorted({cell for cell, _ in instances.values() if cell not in arguments.cell})
    if foreign:
        raise SystemExit(f"eco: FAILED: the mapped cut uses cells that are no spare kind: {foreign}")
    assignments = read_cut(arguments.verilog)
    leaf_ports = [leaf["port"] for leaf in description["leaves"]]
    complements = {f"{leaf['port']}_not": leaf["port"] for leaf in description["leaves"] if leaf.get("complement")}
    target_ports = [target["port"] for target in description["targets"] if target["port"]]
    inputs = {port for port, direction in ports.items() if direction == "input"}
    if not set(leaf_ports) >= inputs - set(complements) or \
            sorted(port for port, direction in ports.items() if direction == "output") != sorted(target_ports):
        raise SystemExit("eco: FAILED: the mapped cut's ports differ from the cut's")

    def leaf_support(net):
        if net in aliases:
            return {complements.get(aliases[net], aliases[net])}
        return {complements.get(name, name) for name in mapped_support(instances, library, net)}

    # Prove each target over every value of its leaves
    # A target reads only the leaves in the support of the cut or of its
    # mapped netlist, so every combination of those is every case.
    for port in target_ports:
        names = sorted(support(assignments, port) | leaf_support(port), key=lambda name: int(name.split("_")[1]))
        if len(names) > arguments.most_leaves:
            raise SystemExit(f"eco: FAILED: {port} reads {len(names)} leaves, more than the "
                             f"{arguments.most_leaves} that the proof enumerates")
        words, values = enumerate_inputs(names)
        zero = np.zeros(words, dtype=np.uint64)
        for name in leaf_ports:
            values.setdefault(name, zero)
        reference = dict(values, ZERO=zero, ONE=~zero)
        expected = evaluate_cut(assignments, port, reference)
        variables = {f"port:{name}": value for name, value in values.items()}
        variables.update({f"port:{name}": ~values[leaf] for name, leaf in complements.items()})
        mapped = Simulation(library, ports, instances, variables, {}, words).run()
        source = aliases.get(port, port)
        mapped.evaluate(source)
        if signature(mapped.values[source]) != signature(expected):
            raise SystemExit(f"eco: FAILED: the mapped cut differs from the cut at {port}")
        print(f"eco: {port} equals the cut on all {1 << len(names)} values of its {len(names)} leaves")

    # Patch the start netlist and compare it with the synthesized one
    # The mapped cells read the first start net of each leaf and drive the
    # targets, the new registers take their synthesized cells, and every
    # register and output of both netlists is compared on the same vectors.
    patched = dict(compared.old_instances)
    net_of = {}
    for leaf in description["leaves"]:
        if leaf["kind"] == "net":
            net_of[leaf["port"]] = leaf["nets"][0]
            if leaf.get("complement"):
                net_of[f"{leaf['port']}_not"] = leaf["complement"]
        else:
            net_of[leaf["port"]] = f"eco_check_{leaf['port']}"
    for target in description["targets"]:
        net_of[target["port"] or f"eco_check_{target['register']}"] = \
            net_of[target["leaf"]] if not target["port"] else f"eco_check_{target['port']}"
    for output, source in aliases.items():
        net_of[output] = net_of[source]
    for register in description["registers"]:
        cell, pins = compared.new_instances[register["name"]]
        patched[register["name"]] = (cell, {pin: ([net_of[register["leaf"]]] if pin == "QN" else nets)
                                            for pin, nets in pins.items()})
    for target in description["targets"]:
        net = net_of[target["port"] or f"eco_check_{target['register']}"]
        cell, pins = patched[target["register"]]
        patched[target["register"]] = (cell, dict(pins, **{target["pin"]: [net]}))
    for name, (cell, pins) in instances.items():
        patched[f"eco_check_{name}"] = (cell, {pin: [net_of.get(nets[0], f"eco_check_{nets[0]}")]
                                               for pin, nets in pins.items()})
    result = Simulation(library, compared.old_ports, patched, compared.variables, compared.constants,
                        arguments.words).run()
    mismatches = []
    for key, net in compared.new.observed.items():
        if any(pattern.search(key) for pattern in compared.skipped):
            continue
        if key not in result.observed:
            mismatches.append(key)
            continue
        result.evaluate(result.observed[key])
        compared.new.evaluate(net)
        if signature(result.values[result.observed[key]]) != signature(compared.new.values[net]):
            mismatches.append(key)
    for port, direction in sorted(compared.new_ports.items()):
        if direction != "output" or any(pattern.search("port:" + port) for pattern in compared.skipped):
            continue
        result.evaluate(port)
        compared.new.evaluate(port)
        if signature(result.values[port]) != signature(compared.new.values[port]):
            mismatches.append("port:" + port)
    if mismatches:
        raise SystemExit(f"eco: FAILED: the patched start netlist differs from the synthesized one at {mismatches[:5]}")
    counts = {}
    for cell, _ in instances.values():
        counts[cell] = counts.get(cell, 0) + 1
    print(f"eco: the start netlist with the mapped cut equals the synthesized one on {arguments.words * 64} "
          f"vectors at all {len(compared.new.observed)} points")
    print("eco: mapped cells " + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser(description="Fan-in cut of a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("cut", help="derive the change and write its cut as a module")
    step.add_argument("--old", required=True, help="netlist of the start database")
    step.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    step.add_argument("--lib", action="append", required=True, help="Liberty files")
    step.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both")
    step.add_argument("--skip-pin", action="append", default=[], help="points left out of the comparison")
    step.add_argument("--spare", default=r"^spare_", help="pattern of the spare instances")
    step.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    step.add_argument("--lef", action="append", required=True, help="LEF files of the cells")
    step.add_argument("--module", default="eco_cut", help="name of the cut's module")
    step.add_argument("--words", type=int, default=1024)
    step.add_argument("--seed", type=int, default=13)
    step.add_argument("--verilog", required=True, help="the cut as Verilog")
    step.add_argument("--output", required=True, help="leaves, targets and cells of the cut (JSON)")
    step = commands.add_parser("check", help="prove the mapped cut equal to the cut")
    step.add_argument("--old", required=True, help="netlist of the start database")
    step.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    step.add_argument("--lib", action="append", required=True, help="Liberty files")
    step.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both")
    step.add_argument("--skip-pin", action="append", default=[], help="points left out of the comparison")
    step.add_argument("--cut", required=True, help="the cut's description (JSON)")
    step.add_argument("--verilog", required=True, help="the cut as Verilog")
    step.add_argument("--mapped", required=True, help="the cut mapped onto the spare kinds")
    step.add_argument("--cell", action="append", required=True, help="a spare kind's cell")
    step.add_argument("--most-leaves", type=int, default=24, help="widest support that the proof enumerates")
    step.add_argument("--words", type=int, default=1024)
    step.add_argument("--seed", type=int, default=13)
    arguments = parser.parse_args()
    if arguments.command == "cut":
        cut(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    sys.exit(main())
