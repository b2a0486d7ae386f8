#!/usr/bin/env python3
"""Netlist change of a functional ECO"""

import argparse
import gzip
import itertools
import json
import re
import sys

import numpy as np


# Liberty
def read_liberty_functions(paths):
    """Return {cell: {"inputs": [...], "outputs": {pin: function}, "sequential": bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body) is not None
            inputs = []
            outputs = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_name = pin.group(1)
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin_body.split("timing")[0])
                    outputs[pin_name] = function.group(1) if function else None
            cells.setdefault(name, {"inputs": inputs, "outputs": outputs, "sequential": sequential})
    return cells


def compile_function(expression):
    """Turn a Liberty function into a Python expression over a dict 'v'."""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"(\w+'\])\s*'", r"~\1", text)
    text = re.sub(r"\)\s*(?=v\[|\()", ") & ", text)
    text = re.sub(r"\]\s+(?=v\[|\()", "] & ", text)
    return compile(text.strip(), expression, "eval")


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|\S")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return (ports {name: direction}, instances {name: (cell, {pin: [nets]})})."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = tokens.index(";", tokens.index("module")) + 1
    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break
        if token in ("input", "output", "wire", "inout"):
            width = None
            position += 1
            if tokens[position].startswith("["):
                high, low = tokens[position][1:-1].split(":")
                width = (int(high), int(low))
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = clean(tokens[position])
                    if token != "wire":
                        if width:
                            for bit in range(min(width), max(width) + 1):
                                ports[f"{name}[{bit}]"] = token
                        else:
                            ports[name] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            raise SystemExit(f"eco: {path} has assign statements, which this reader does not take")
        cell = token
        name = clean(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                while True:
                    item = tokens[position]
                    if item == "(":
                        depth += 1
                    elif item == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif item not in ("{", "}", ","):
                        nets.append(clean(item))
                    position += 1
                pins[pin] = nets
                position += 1
            else:
                position += 1
        instances[name] = (cell, pins)
        position += 2
    return ports, instances


# Simulation
class Simulation:
    """Bit-parallel values of every net, with registers and macro outputs as inputs."""

    def __init__(self, library, ports, instances, variables, constants, words):
        self.library = library
        self.ports = ports
        self.instances = instances
        self.variables = variables
        self.constants = constants
        self.words = words
        self.values = {}
        self.driver = {}
        self.observed = {}
        self.compiled = {}
        self.states = {}

    def variable(self, key):
        if key not in self.variables:
            raise KeyError(key)
        return self.variables[key]

    def run(self):
        zero = np.zeros(self.words, dtype=np.uint64)
        ones = ~zero
        for port, direction in self.ports.items():
            if direction == "input":
                base = re.sub(r"\[\d+\]$", "", port)
                if base in self.constants:
                    self.values[port] = ones if self.constants[base] else zero
                elif port in self.constants:
                    self.values[port] = ones if self.constants[port] else zero
                else:
                    self.values[port] = self.variable("port:" + port)
        pending = []
        for name, (cell, pins) in self.instances.items():
            info = self.library.get(cell)
            if info is None or cell in MACROS:
                for pin, nets in pins.items():
                    direction = MACRO_OUTPUTS.get(cell, set())
                    if pin in direction:
                        for bit, net in enumerate(reversed(nets)):
                            self.values[net] = self.variable(f"macro:{name}/{pin}[{bit}]")
                            self.driver[net] = (name, pin)
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            self.observed[f"macro:{name}/{pin}[{bit}]"] = net
                continue
            if info["sequential"]:
                state = self.variable("reg:" + name)
                self.states[name] = state
                for pin, nets in pins.items():
                    if pin in info["outputs"]:
                        function = info["outputs"][pin] or ""
                        inverted = function.strip().startswith("!") or pin in ("QN",)
                        self.values[nets[0]] = ~state if inverted else state
                        self.driver[nets[0]] = (name, pin)
                    elif pin in ("D", "ENA", "SE", "SI", "E"):
                        if pin in ("D", "ENA", "E"):
                            self.observed[f"reg:{name}/{pin}"] = nets[0]
                continue
            for pin, nets in pins.items():
                if pin in info["outputs"]:
                    self.driver[nets[0]] = (name, pin)
            pending.append(name)
        for name in pending:
            cell, pins = self.instances[name]
            for pin in self.library[cell]["outputs"]:
                if pin in pins:
                    self.evaluate(pins[pin][0])
        return self

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = np.zeros(self.words, dtype=np.uint64)
                stack.pop()
                continue
            name, output = self.driver[current]
            cell, pins = self.instances[name]
            info = self.library[cell]
            missing = [pins[pin][0] for pin in info["inputs"] if pin in pins and pins[pin][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.values[pins[pin][0]] for pin in info["inputs"] if pin in pins}
            key = (cell, output)
            if key not in self.compiled:
                self.compiled[key] = compile_function(info["outputs"][output])
            self.values[current] = np.asarray(eval(self.compiled[key], {}, {"v": values}), dtype=np.uint64)
            stack.pop()


PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACROS = {"attn_tile", "fakeram_256x128"}
MACRO_OUTPUTS = {"attn_tile": {"res_valid", "res_data", "scan_out"}, "fakeram_256x128": {"rd_out"}}


def make_variables(names, words, seed):
    """Random values, with a bias drawn for each word and each group of variables.

    A group is a bus or a register's bits, so that wide decodes such as an
    address of all zeros are met often."""
    generator = np.random.default_rng(seed)
    groups = sorted({group_of(name) for name in names})
    biases = {group: generator.choice([0.02, 0.5, 0.98], size=words) for group in groups}
    variables = {}
    for name in sorted(names):
        bits = generator.random((words, 64)) < biases[group_of(name)][:, None]
        variables[name] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(-1)
    return variables


def group_of(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))


def variable_names(library, ports, instances, constants):
    names = set()
    for port, direction in ports.items():
        if direction == "input" and re.sub(r"\[\d+\]$", "", port) not in constants and port not in constants:
            names.add("port:" + port)
    for name, (cell, pins) in instances.items():
        if cell in MACROS:
            for pin in MACRO_OUTPUTS[cell]:
                for bit in range(len(pins.get(pin, []))):
                    names.add(f"macro:{name}/{pin}[{bit}]")
        elif cell in library and library[cell]["sequential"]:
            names.add("reg:" + name)
    return names


def signature(values):
    return values.tobytes()


def compare_netlists(arguments):
    """Simulate both netlists side by side and return what differs.

    The arguments are those of main() that name the netlists, Liberty,
    constants, skipped pins, words and seed."""
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    print("eco: reading Liberty", flush=True)
    library = read_liberty_functions(arguments.lib)
    print(f"eco: reading {arguments.old} and {arguments.new}", flush=True)
    old_ports, old_instances = read_netlist(arguments.old)
    new_ports, new_instances = read_netlist(arguments.new)
    if set(p for p in old_ports) != set(p for p in new_ports):
        raise SystemExit("eco: FAILED: the two netlists have different ports")
    for netlist, instances in ((arguments.old, old_instances), (arguments.new, new_instances)):
        for name in [name for name, (cell, _) in instances.items() if PHYSICAL.match(cell)]:
            del instances[name]
        unknown = sorted({cell for cell, _ in instances.values() if cell not in library and cell not in MACROS})
        if unknown:
            raise SystemExit(f"eco: FAILED: cells of {netlist} without a Liberty function: {unknown[:5]}")

    names = variable_names(library, old_ports, old_instances, constants) | \
        variable_names(library, new_ports, new_instances, constants)
    variables = make_variables(names, arguments.words, arguments.seed)
    print(f"eco: simulating {len(names)} inputs over {arguments.words * 64} vectors", flush=True)
    old = Simulation(library, old_ports, old_instances, variables, constants, arguments.words).run()
    new = Simulation(library, new_ports, new_instances, variables, constants, arguments.words).run()

    # Compare every observed point
    skipped = [re.compile(pattern) for pattern in arguments.skip_pin]
    changed = []
    added = []
    for key, net in sorted(new.observed.items()):
        if any(pattern.search(key) for pattern in skipped):
            continue
        new.evaluate(net)
        if key not in old.observed:
            if key.startswith("reg:"):
                added.append(key)
                continue
            raise SystemExit(f"eco: FAILED: {key} has no counterpart in the start netlist")
        old.evaluate(old.observed[key])
        if signature(old.values[old.observed[key]]) != signature(new.values[net]):
            changed.append(key)
    for port, direction in sorted(new_ports.items()):
        if direction != "output" or any(pattern.search("port:" + port) for pattern in skipped):
            continue
        for simulation in (old, new):
            simulation.evaluate(port)
        if signature(old.values[port]) != signature(new.values[port]):
            changed.append("port:" + port)
    missing = sorted(k for k in old.observed if k not in new.observed and not any(p.search(k) for p in skipped))
    print(f"eco: {len(new.observed)} points compared, {len(added)} new registers, {len(changed)} changed, "
          f"{len(missing)} only in the start netlist", flush=True)
    for key in added:
        print(f"eco: new register {key}")
    for key in changed:
        print(f"eco: changed {key}")
    # Accept a copy that the layout made
    # The clock trunk's gate copies exist only after layout. Each must take
    # the enable of a gate of the same parent in the synthesized netlist.
    unmatched = []
    for key in missing:
        parent, pin = key.rsplit(".", 1)[0], key.rsplit("/", 1)[1]
        old.evaluate(old.observed[key])
        twins = [other for other in new.observed
                 if other.startswith(parent + ".") and other.endswith("/" + pin)
                 and signature(new.values[new.observed[other]]) == signature(old.values[old.observed[key]])]
        if not twins:
            unmatched.append(key)
    print(f"eco: {len(missing) - len(unmatched)} layout copies equal a synthesized twin")
    if unmatched:
        raise SystemExit(f"eco: FAILED: points only in the start netlist: {unmatched[:5]}")
    if any(not key.startswith("reg:") for key in changed):
        raise SystemExit("eco: FAILED: a changed point is not a register input")
    return argparse.Namespace(library=library, constants=constants, skipped=skipped, variables=variables,
                              old_ports=old_ports, old_instances=old_instances, new_ports=new_ports,
                              new_instances=new_instances, old=old, new=new, added=added, changed=changed)


def main():
    parser = argparse.ArgumentParser(description="Derive the smallest netlist change of an ECO")
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--skip-pin", action="append", default=[], help="macro pins left out of the comparison")
    parser.add_argument("--scan-cell", required=True, help="flip-flop master of new registers")
    parser.add_argument("--port-buffer", required=True, help="buffer master for a newly read input port")
    parser.add_argument("--prefix", default="eco_", help="prefix of new instance and net names")
    parser.add_argument("--words", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--output", required=True, help="patch description (JSON)")
    parser.add_argument("--tcl", help="the same description as a Tcl dictionary, for the layout tool")
    arguments = parser.parse_args()

    compared = compare_netlists(arguments)
    library, constants, skipped, variables = compared.library, compared.constants, compared.skipped, compared.variables
    old_ports, old_instances = compared.old_ports, compared.old_instances
    new_ports = compared.new_ports
    old, new, added, changed = compared.old, compared.new, compared.added, compared.changed

    # Index the start netlist's nets by function
    # A net equal to a wanted function is reused as it is, and one equal to
    # its complement through an inverter.
    for net in list(old.driver):
        old.evaluate(net)
    index = {}
    for net, value in old.values.items():
        index.setdefault(signature(value), net)
    patch = Patch(arguments.prefix, library)

    # Place each new register
    # A new register takes the scan master of its neighbours. Its output is
    # the inverted one, as for every scan flip-flop of the start netlist.
    for key in added:
        register = key[len("reg:"):].rsplit("/", 1)[0]
        state = variables["reg:" + register]
        output = patch.net()
        patch.add_register(register, arguments.scan_cell, output)
        index.setdefault(signature(~state), output)

    # Plan the cheapest way to each wanted function
    # A function is an existing net, its complement through an inverter, a
    # newly read input port through a buffer, one AND-OR cell over the
    # existing nets that the synthesized cone reaches, or a copy of the
    # synthesized cell over the plans of its inputs, whichever adds fewest
    # cells. Shared plans count once when they are built.
    loaded = {net for _, pins in old_instances.values() for pin, nets in pins.items() for net in nets}
    plans = {}

    def plan(net):
        value = new.values[net]
        key = signature(value)
        if key in plans and key not in index:
            return plans[key]
        if key in index and not (new_ports.get(net) == "input" and index[key] not in loaded):
            result = {"kind": "net", "net": index[key], "cost": 0, "value": value}
        elif signature(~value) in index:
            result = {"kind": "inverter", "net": index[signature(~value)], "cost": 1, "value": value}
        elif new_ports.get(net) == "input":
            result = {"kind": "buffer", "port": net, "cost": 1, "value": value}
        elif net not in new.driver:
            raise SystemExit(f"eco: FAILED: {net} has no driver and matches no start net")
        else:
            name, pin = new.driver[net]
            cell, pins = new.instances[name]
            if library[cell]["sequential"]:
                raise SystemExit(f"eco: FAILED: register output {net} of {name} matches no start net")
            inputs = {input_pin: plan(pins[input_pin][0]) for input_pin in library[cell]["inputs"]}
            result = {"kind": "copy", "master": cell, "output": pin, "inputs": inputs, "value": value,
                      "cost": 1 + sum(child["cost"] for child in inputs.values())}
            covered = cover(value, leaves(result))
            if covered is not None and covered["cost"] < result["cost"]:
                result = covered
        plans[key] = result
        return result

    def leaves(tree):
        found = {}
        stack = [tree]
        while stack:
            item = stack.pop()
            if item["kind"] in ("net", "inverter", "buffer"):
                found[signature(item["value"])] = item
            elif item["kind"] == "copy":
                stack.extend(item["inputs"].values())
            else:
                stack.extend(item["inputs"].values())
        for register_value in new_register_values:
            found.setdefault(signature(register_value), {"kind": "net", "net": index[signature(register_value)],
                                                         "cost": 0, "value": register_value})
        return list(found.values())

    def cover(target, literals):
        """One AND-OR cell whose terms are existing literals, or None."""
        choices = []
        for item in literals:
            choices.append(item)
            complement = ~item["value"]
            if signature(complement) in index:
                choices.append({"kind": "net", "net": index[signature(complement)], "cost": 0, "value": complement})
            elif item["kind"] == "net":
                choices.append({"kind": "inverter", "net": item["net"], "cost": 1, "value": complement})
        unique = {}
        for item in choices:
            key = signature(item["value"])
            if key not in unique or item["cost"] < unique[key]["cost"]:
                unique[key] = item
        choices = list(unique.values())
        if len(choices) > 24:
            return None
        terms = []
        for size in (1, 2, 3):
            for combination in itertools.combinations(range(len(choices)), size):
                value = choices[combination[0]]["value"].copy()
                for position in combination[1:]:
                    value &= choices[position]["value"]
                if value.any() and not (value & ~target).any():
                    terms.append((combination, value))
        terms.sort(key=lambda term: -int(np.unpackbits(term[1].view(np.uint8)).sum()))
        terms = terms[:60]
        best = None
        for count in (1, 2, 3):
            for group in itertools.combinations(terms, count):
                value = group[0][1].copy()
                for term in group[1:]:
                    value |= term[1]
                if signature(value) != signature(target):
                    continue
                shape = [[choices[position] for position in term[0]] for term in group]
                mapped = map_terms(shape)
                if mapped is None:
                    continue
                used = {signature(item["value"]): item for term in shape for item in term}
                cost = 1 + sum(item["cost"] for item in used.values())
                if best is None or cost < best["cost"]:
                    master, connections = mapped
                    best = {"kind": "cover", "master": master, "output": "Y", "inputs": connections,
                            "value": target, "cost": cost}
            if best is not None:
                return best
        return None

    def map_terms(shape):
        """Fit terms to the smallest AND-OR master, repeating a literal where a term is short."""
        sizes = sorted((len(term) for term in shape), reverse=True)
        for master, master_terms in COVER_MASTERS:
            if len(master_terms) != len(shape):
                continue
            ordered = sorted(shape, key=len, reverse=True)
            slots = sorted(master_terms, key=len, reverse=True)
            if any(len(slot) < len(term) for slot, term in zip(slots, ordered)):
                continue
            connections = {}
            for slot, term in zip(slots, ordered):
                for number, pin in enumerate(slot):
                    connections[pin] = term[min(number, len(term) - 1)]
            return master, connections
        return None

    # Widen an old next state
    # Where the new function only adds ones to the old one, OR the old net
    # with one product of existing literals: one AND-OR cell for up to three
    # literals, and an AND2 in front for four.
    def widen(old_net, old_value, target, tree):
        if (old_value & ~target).any():
            return None
        extra = target & ~old_value
        choices = []
        for item in leaves(tree):
            for value, entry in ((item["value"], item), (~item["value"], None)):
                if entry is None:
                    if signature(value) in index:
                        entry = {"kind": "net", "net": index[signature(value)], "cost": 0, "value": value}
                    elif item["kind"] == "net":
                        entry = {"kind": "inverter", "net": item["net"], "cost": 1, "value": value}
                    else:
                        continue
                if not (extra & ~value).any():
                    choices.append(entry)
        base = {"kind": "net", "net": old_net, "cost": 0, "value": old_value}
        best = None
        for size in (1, 2, 3, 4):
            for group in itertools.combinations(choices, size):
                product = group[0]["value"].copy()
                for item in group[1:]:
                    product &= item["value"]
                if (product & ~target).any():
                    continue
                literals = list(group)
                extra_cost = sum(item["cost"] for item in {signature(i["value"]): i for i in literals}.values())
                if size == 4:
                    joined = literals[2]["value"] & literals[3]["value"]
                    literals = literals[:2] + [{"kind": "cover", "master": "AND2x2_ASAP7_75t_R", "output": "Y",
                                                "inputs": {"A": literals[2], "B": literals[3]}, "value": joined,
                                                "cost": 1}]
                    extra_cost += 1
                mapped = map_terms([literals, [base]])
                if mapped is None:
                    continue
                master, connections = mapped
                candidate = {"kind": "cover", "master": master, "output": "Y", "inputs": connections,
                             "value": target, "cost": 1 + extra_cost}
                if best is None or candidate["cost"] < best["cost"]:
                    best = candidate
            if best is not None:
                return best
        return None

    built = {}

    def build(tree, work):
        key = signature(tree["value"])
        if tree["kind"] == "net":
            return tree["net"]
        if key in built:
            return built[key]
        if tree["kind"] == "inverter":
            output = work.net()
            work.add_cell(INVERTER, {"A": tree["net"], "Y": output})
        elif tree["kind"] == "buffer":
            output = work.add_port_buffer(tree["port"], arguments.port_buffer)
        else:
            connections = {pin: build(child, work) for pin, child in tree["inputs"].items()}
            output = work.net()
            connections[tree["output"]] = output
            work.add_cell(tree["master"], connections)
        built[key] = output
        index[key] = output
        return output

    new_register_values = []
    for key in added:
        register = key[len("reg:"):].rsplit("/", 1)[0]
        new_register_values.append(~variables["reg:" + register])

    for key in added + changed:
        register = key[len("reg:"):].rsplit("/", 1)[0]
        pin = key.rsplit("/", 1)[1]
        before = len(patch.cells) + len(patch.port_buffers)
        tree = plan(new.observed[key])
        if key in changed:
            widened = widen(old.observed[key], old.values[old.observed[key]], new.values[new.observed[key]], tree)
            # On a tie the widened form wins, since it keeps the old cone in use
            if widened is not None and widened["cost"] <= tree["cost"]:
                tree = widened
        root = build(tree, patch)
        print(f"eco: {register} {pin}: {len(patch.cells) + len(patch.port_buffers) - before} cells added "
              f"({tree['kind']} at the root)")
        if key in added:
            patch.registers[register]["pins"][pin] = root
        else:
            patch.rewires.append({"instance": register, "pin": pin, "net": root, "old_net": old.observed[key]})

    # Check the patched start netlist against the synthesized one
    patched = dict(old_instances)
    for entry in patch.cells:
        patched[entry["name"]] = (entry["master"], {pin: [net] for pin, net in entry["pins"].items()})
    for entry in patch.port_buffers:
        patched[entry["name"]] = (entry["master"], {"A": [entry["port"]], "Y": [entry["net"]]})
    for register, entry in patch.registers.items():
        patched[register] = (entry["master"], {pin: [net] for pin, net in entry["pins"].items()})
    for rewire in patch.rewires:
        cell, pins = patched[rewire["instance"]]
        pins = dict(pins)
        pins[rewire["pin"]] = [rewire["net"]]
        patched[rewire["instance"]] = (cell, pins)
    check = Simulation(library, old_ports, patched, variables, constants, arguments.words).run()
    mismatches = []
    for key, net in new.observed.items():
        if any(pattern.search(key) for pattern in skipped):
            continue
        check.evaluate(check.observed[key])
        if signature(check.values[check.observed[key]]) != signature(new.values[net]):
            mismatches.append(key)
    if mismatches:
        raise SystemExit(f"eco: FAILED: the patched netlist differs from the synthesized one at {mismatches[:5]}")
    print(f"eco: the patched start netlist equals the synthesized one on {arguments.words * 64} vectors "
          f"at all {len(new.observed)} points (a simulation; the proof follows the layout)")

    # Refuse start cells that the patch leaves without a load
    def unloaded(instances):
        loads = set()
        for cell, pins in instances.values():
            outputs = library[cell]["outputs"] if cell in library else MACRO_OUTPUTS.get(cell, set())
            for pin, nets in pins.items():
                if pin not in outputs:
                    loads.update(nets)
        return {name for name, (cell, pins) in instances.items()
                if cell in library and not library[cell]["sequential"]
                and any(pin in pins for pin in library[cell]["outputs"])
                and all(pins[pin][0] not in loads and pins[pin][0] not in old_ports
                        for pin in library[cell]["outputs"] if pin in pins)}

    newly_dead = sorted(unloaded(patched) - unloaded(old_instances))
    print(f"eco: {len(newly_dead)} start cells left without a load by the patch")
    if newly_dead:
        raise SystemExit(f"eco: FAILED: the patch leaves start cells without a load: {newly_dead[:5]}")

    result = patch.describe()
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")
    if arguments.tcl:
        with open(arguments.tcl, "w") as handle:
            handle.write("# Written by scripts/eco_derive.py from the two netlists\n")
            handle.write("set patch " + tcl_value(result) + "\n")
    print(f"eco: {len(result['registers'])} registers, {len(result['cells'])} logic cells, "
          f"{len(result['port_buffers'])} port buffers, {len(result['rewires'])} register inputs moved; "
          f"wrote {arguments.output}")


INVERTER = "INVx1_ASAP7_75t_R"

# AND-OR masters by their terms, smallest first
COVER_MASTERS = [
    ("AND2x2_ASAP7_75t_R", [["A", "B"]]),
    ("AND3x1_ASAP7_75t_R", [["A", "B", "C"]]),
    ("OR2x2_ASAP7_75t_R", [["A"], ["B"]]),
    ("OR3x1_ASAP7_75t_R", [["A"], ["B"], ["C"]]),
    ("AO21x1_ASAP7_75t_R", [["A1", "A2"], ["B"]]),
    ("AO22x1_ASAP7_75t_R", [["A1", "A2"], ["B1", "B2"]]),
    ("AO31x2_ASAP7_75t_R", [["A1", "A2", "A3"], ["B"]]),
    ("AO32x1_ASAP7_75t_R", [["A1", "A2", "A3"], ["B1", "B2"]]),
    ("AO33x2_ASAP7_75t_R", [["A1", "A2", "A3"], ["B1", "B2", "B3"]]),
    ("AO211x2_ASAP7_75t_R", [["A1", "A2"], ["B"], ["C"]]),
    ("AO221x1_ASAP7_75t_R", [["A1", "A2"], ["B1", "B2"], ["C"]]),
    ("AO222x2_ASAP7_75t_R", [["A1", "A2"], ["B1", "B2"], ["C1", "C2"]]),
    ("AO322x2_ASAP7_75t_R", [["A1", "A2", "A3"], ["B1", "B2"], ["C1", "C2"]]),
    ("AO331x1_ASAP7_75t_R", [["A1", "A2", "A3"], ["B1", "B2", "B3"], ["C"]]),
    ("AO332x1_ASAP7_75t_R", [["A1", "A2", "A3"], ["B1", "B2", "B3"], ["C1", "C2"]]),
    ("AO333x1_ASAP7_75t_R", [["A1", "A2", "A3"], ["B1", "B2", "B3"], ["C1", "C2", "C3"]]),
]


def tcl_value(value):
    """A JSON-like value as a Tcl dictionary or list."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{{{key}}} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return "{" + str(value) + "}"


class Patch:
    """New registers, cells, port buffers and moved register inputs."""

    def __init__(self, prefix, library, counter=0):
        self.prefix = prefix
        self.library = library
        self.counter = counter
        self.cells = []
        self.registers = {}
        self.port_buffers = []
        self.rewires = []

    def net(self):
        self.counter += 1
        return f"{self.prefix}net_{self.counter}"

    def add_cell(self, master, pins):
        self.counter += 1
        self.cells.append({"name": f"{self.prefix}cell_{self.counter}", "master": master, "pins": dict(pins)})

    def add_register(self, name, master, output):
        self.registers[name] = {"master": master, "pins": {"QN": output}}

    def add_port_buffer(self, port, master):
        self.counter += 1
        net = f"{self.prefix}net_{self.counter}"
        self.port_buffers.append({"name": f"{self.prefix}input_{self.counter}", "master": master,
                                  "port": port, "net": net})
        return net

    def take(self, other):
        self.counter = other.counter
        self.cells.extend(other.cells)
        self.port_buffers.extend(other.port_buffers)

    def describe(self):
        return {"registers": [{"name": name, **entry} for name, entry in self.registers.items()],
                "cells": self.cells, "port_buffers": self.port_buffers, "rewires": self.rewires}


if __name__ == "__main__":
    sys.exit(main())
