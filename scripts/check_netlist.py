"""Gate-level netlist reader for the checks"""

import gzip
import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{}.,;:=#])",
    re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        escaped, constant, number, word, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped[1:])
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        elif word is not None:
            yield ("name", word)
        elif symbol is not None:
            yield ("symbol", symbol)


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index]
        return ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("netlist ends early")
        if value is not None and item[1] != value:
            raise NetlistError(f"expected '{value}', found '{item[1]}' (token {self.index})")
        self.index += 1
        return item[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word not in (",",):
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' in a declaration of {module.name}")

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        instance = Instance(self.take(), master)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek()[1] == ")":
                instance.pins[pin] = []
            else:
                instance.pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance

    def expression(self, module):
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"unexpected '{separator}' in a concatenation")
        if kind == "const":
            self.take()
            return constant_bits(word)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{word}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        try:
            modules.update(Parser(text).modules())
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
    return modules


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def module_directions(module):
    """Pin directions of a netlist module, by bit."""
    result = {}
    for name, direction in module.directions.items():
        for bit in module.bits(name):
            result[bit] = direction
    return result


class Connectivity:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, directions, sub_modules=None):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.pin_bits = {}
        self.inputs = {}
        self.outputs = {}
        sub_modules = sub_modules or {}
        sub_pins = {name: self.sub_pin_directions(sub) for name, sub in sub_modules.items()}
        missing = set()
        for instance in module.instances.values():
            if instance.master in sub_pins:
                pins = sub_pins[instance.master]
            else:
                pins = directions.get(instance.master)
            if pins is None:
                missing.add(instance.master)
                continue
            for pin, nets in instance.pins.items():
                if len(nets) > 1:
                    names = self.bus_pin_names(instance.master, pin, len(nets), pins)
                else:
                    names = [pin]
                for pin_bit, net in zip(names, nets):
                    direction = pins.get(pin_bit, pins.get(pin))
                    if direction is None:
                        raise NetlistError(f"{instance.master} has no pin {pin_bit} (instance {instance.name})")
                    self.pin_bits[(instance.name, pin_bit)] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance.name, pin_bit))
                        self.outputs.setdefault(instance.name, []).append(net)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))
                        self.inputs.setdefault(instance.name, []).append(net)
        if missing:
            raise NetlistError("no view of the cells " + ", ".join(sorted(missing)))
        for name, direction in module.directions.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append((None, bit))
                else:
                    self.loads.setdefault(bit, []).append((None, bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left))
            self.drivers.setdefault(left, []).append(("=", right))

    @staticmethod
    def sub_pin_directions(sub):
        result = module_directions(sub)
        for name, direction in sub.directions.items():
            result.setdefault(name, direction)
        return result

    def bus_pin_names(self, master, pin, width, pins):
        candidates = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        if all(name in pins for name in candidates):
            return candidates
        raise NetlistError(f"{master}.{pin} takes {width} bits but its view has no such bus")


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else None


SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BUS_BIT = re.compile(r"^(.*)\[(-?\d+)\]$")


def reference(module, bit):
    """Verilog text of one bit of a module."""
    if bit.startswith("1'b"):
        return bit
    match = BUS_BIT.match(bit)
    if match and match.group(1) in module.ranges:
        base = match.group(1)
        base_text = base if SIMPLE_NAME.match(base) else f"\\{base} "
        return f"{base_text}[{match.group(2)}]"
    return bit if SIMPLE_NAME.match(bit) else f"\\{bit} "


def write_module(module, handle):
    """Write a module back as a flat netlist."""
    handle.write(f"module {module.name} (" + ",\n    ".join(reference(module, port) for port in module.ports) + ");\n")
    declared = set()
    for name, direction in module.directions.items():
        bounds = module.ranges.get(name)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        handle.write(f" {direction}{width} {reference(module, name)};\n")
        declared.update(module.bits(name))
    nets = set()
    for instance in module.instances.values():
        for bits in instance.pins.values():
            nets.update(bits)
    for left, right in module.assigns:
        nets.update((left, right))
    for name, bounds in module.ranges.items():
        if name not in module.directions:
            handle.write(f" wire [{bounds[0]}:{bounds[1]}] {reference(module, name)};\n")
            declared.update(module.bits(name))
    for net in sorted(nets - declared):
        if not net.startswith("1'b"):
            handle.write(f" wire {reference(module, net)};\n")
    handle.write("\n")
    for instance in module.instances.values():
        connections = []
        for pin, bits in instance.pins.items():
            if not bits:
                text = ""
            elif len(bits) == 1:
                text = reference(module, bits[0])
            else:
                text = "{" + ", ".join(reference(module, bit) for bit in bits) + "}"
            connections.append(f".{pin}({text})")
        handle.write(f" {instance.master} {reference(module, instance.name)} (" + ",\n    ".join(connections) + ");\n")
    for left, right in module.assigns:
        handle.write(f" assign {reference(module, left)} = {reference(module, right)};\n")
    handle.write("endmodule\n")
