#!/usr/bin/env python3
"""Wires of an ECO's changed nets in a DEF"""

import argparse
import re
import sys


# Views
def read_lef(paths):
    """Return (pins {macro: {pin: [(layer, x1, y1, x2, y2)]}}, sizes {macro: (w, h)}, vias {via: layers}) in um."""
    pins = {}
    sizes = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"\nVIA\s+(\S+)[^\n]*\n(.*?)\nEND\s+\1", text, flags=re.S):
            vias[name] = set(re.findall(r"LAYER\s+(M\d+)\s*;", body))
        for macro, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, flags=re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
            shapes = {}
            for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, flags=re.S):
                layer = None
                for line in pin_body.split("\n"):
                    found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
                    if found and layer:
                        shapes.setdefault(pin, []).append((layer, *(float(value) for value in found.groups())))
            pins[macro] = shapes
    return pins, sizes, vias


def read_def(path):
    """Return the text, units, components {name: (master, x, y, orient)} and the span of each section."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
    spans = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;\s*$", text, flags=re.M):
        end = re.compile(rf"^END {match.group(1)}\s*$", flags=re.M).search(text, match.end())
        spans[match.group(1)] = (match.start(), end.end())
    components = {}
    start, end = spans["COMPONENTS"]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text[start:end], flags=re.M):
        components[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return text, units, components, spans


def def_vias(text, spans):
    """Metal layers of the vias that the DEF defines: {via: layers}."""
    vias = {}
    if "VIAS" in spans:
        for name, first, last in entries(text, spans["VIAS"]):
            vias[name] = set(re.findall(r"\b(M\d+)\b", text[first:last]))
    return vias


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def entries(text, span):
    """Entries of a section as [(name, start, end)] in the text."""
    start, end = span
    body_start = text.index("\n", start) + 1
    body_end = text.rindex("\nEND ", start, end)
    found = []
    for match in re.finditer(r"^\s*-\s+(\S+)", text[body_start:body_end], flags=re.M):
        found.append((unescape(match.group(1)), body_start + match.start()))
    return [(name, position, found[index + 1][1] if index + 1 < len(found) else body_end + 1)
            for index, (name, position) in enumerate(found)]


# Routes
class Element:
    """One statement of a net's route: a segment, a via or a patch."""

    def __init__(self, text, layer, points, via=None, rect=None):
        self.text = text
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect

    def layers(self, vias):
        return vias[self.via] if self.via else {self.layer}

    def on(self, layer, vias):
        """The element's geometry on one layer: a segment, or a point."""
        if layer not in self.layers(vias):
            return None
        if len(self.points) == 2:
            return self.points
        return [self.points[0], self.points[0]]


def parse_route(body):
    """Split a net entry into its head and its route's elements."""
    marker = re.search(r"\+\s+ROUTED\b", body)
    if not marker:
        return body, []
    head = body[:marker.start()]
    statements = re.split(r"\+\s+ROUTED\b|\bNEW\b", body[marker.start():])
    elements = []
    for statement in statements:
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        tokens = statement.split()
        layer = tokens[0]
        points = []
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement.split("RECT")[0]):
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            points.append(point)
            previous = point
        via = None
        rect = None
        tail = re.sub(r"\([^)]*\)", " ", statement).split()[1:]
        tail = [token for token in tail if token not in ("TAPER",)]
        if "RECT" in statement:
            rect = tuple(int(value) for value in re.search(r"RECT\s*\(([^)]*)\)", statement).group(1).split())
        elif tail:
            via = tail[-1]
        if not points or len(points) > 2 or (via and len(points) != 1):
            raise SystemExit(f"route: FAILED: a route statement this script does not take: {statement}")
        elements.append(Element(statement, layer, points, via, rect))
    return head, elements


def touch(first, second):
    """Whether two segments or points of one layer meet."""
    (ax1, ay1), (ax2, ay2) = first
    (bx1, by1), (bx2, by2) = second
    return (min(ax1, ax2) <= max(bx1, bx2) and min(bx1, bx2) <= max(ax1, ax2)
            and min(ay1, ay2) <= max(by1, by2) and min(by1, by2) <= max(ay1, ay2))


def pin_boxes(pins, components, pin_list, units):
    """Boxes of the given instance pins on the layout: {(instance, pin): [(layer, x1, y1, x2, y2)]}."""
    boxes = {}
    for instance, pin in pin_list:
        if instance == "PIN" or instance not in components:
            continue
        master, x, y, orient = components[instance]
        if master not in pins or pin not in pins[master]:
            continue
        width, height = pins["__sizes__"][master]
        placed = []
        for layer, x1, y1, x2, y2 in pins[master][pin]:
            if orient in ("N", "FS"):
                xs = (x1, x2)
            else:
                xs = (width - x2, width - x1)
            if orient in ("N", "FN"):
                ys = (y1, y2)
            else:
                ys = (height - y2, height - y1)
            placed.append((layer, x + round(xs[0] * units), y + round(ys[0] * units),
                           x + round(xs[1] * units), y + round(ys[1] * units)))
        boxes[(instance, pin)] = placed
    return boxes


def touches_pin(element, boxes, vias):
    for layer, x1, y1, x2, y2 in boxes:
        geometry = element.on(layer, vias)
        if geometry and touch(geometry, [(x1, y1), (x2, y2)]):
            return True
    return False


def connections(pins_text):
    return [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_text)]


def prune(arguments):
    pins, sizes, vias = read_lef(arguments.lef)
    pins["__sizes__"] = sizes
    start_text, _, _, start_spans = read_def(arguments.start)
    text, units, components, spans = read_def(arguments.edited)
    vias.update(def_vias(text, spans))
    with open(arguments.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    start_pins = {}
    for name, first, last in entries(start_text, start_spans["NETS"]):
        if name in changed:
            start_pins[name] = set(connections(re.split(r"\+", start_text[first:last], maxsplit=1)[0]))

    # Cut each net back from the pins that it lost
    # The statements that touch a lost pin go, then every statement that
    # touches at most one other and no pin of the net, until none does. The
    # pins that the wires reached before must still be one piece after.
    pieces = []
    cursor = 0
    cut_nets = 0
    cut_statements = 0
    for name, first, last in entries(text, spans["NETS"]):
        if name not in start_pins:
            continue
        body = text[first:last]
        head, elements = parse_route(body)
        now = set(connections(re.split(r"\+", body, maxsplit=1)[0]))
        lost = start_pins[name] - now
        if not lost or not elements:
            continue
        boxes = pin_boxes(pins, components, now | lost, units)
        kept_pins = [pin for pin in now if pin in boxes]
        reached = [pin for pin in kept_pins if any(touches_pin(element, boxes[pin], vias) for element in elements)]
        alive = [element for element in elements
                 if not any(pin in boxes and touches_pin(element, boxes[pin], vias) for pin in lost)]
        while True:
            dropped = []
            for element in alive:
                if any(touches_pin(element, boxes[pin], vias) for pin in kept_pins):
                    continue
                neighbours = 0
                for other in alive:
                    if other is element:
                        continue
                    shared = element.layers(vias) & other.layers(vias)
                    if any(touch(element.on(layer, vias), other.on(layer, vias)) for layer in shared):
                        neighbours += 1
                        if neighbours > 1:
                            break
                if neighbours <= 1:
                    dropped.append(element)
            if not dropped:
                break
            alive = [element for element in alive if element not in dropped]

        # Hold the remaining pins together
        groups = list(range(len(alive)))

        def root(index):
            while groups[index] != index:
                groups[index] = groups[groups[index]]
                index = groups[index]
            return index

        for index, element in enumerate(alive):
            for other_index in range(index + 1, len(alive)):
                other = alive[other_index]
                shared = element.layers(vias) & other.layers(vias)
                if any(touch(element.on(layer, vias), other.on(layer, vias)) for layer in shared):
                    groups[root(index)] = root(other_index)
        roots = set()
        for pin in reached:
            touching = {root(index) for index, element in enumerate(alive) if touches_pin(element, boxes[pin], vias)}
            if not touching:
                raise SystemExit(f"route: FAILED: cutting {name} back from {sorted(lost)} leaves {pin} without wire")
            roots |= touching
        if len(reached) > 1 and len(roots) != 1:
            raise SystemExit(f"route: FAILED: cutting {name} back from {sorted(lost)} splits its wires")
        statements = [element.text for element in alive]
        route = ("      + ROUTED " + "\n      NEW ".join(statements) + " ;\n") if statements else ""
        pieces.append(text[cursor:first])
        pieces.append(head.rstrip().rstrip(";").rstrip() + ("\n" + route if route else " ;\n"))
        cursor = last
        cut_nets += 1
        cut_statements += len(elements) - len(alive)
        print(f"route: {name} loses {len(lost)} pins and {len(elements) - len(alive)} of {len(elements)} "
              f"statements; {len(reached)} pins stay on one piece of wire")
    pieces.append(text[cursor:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"route: {cut_nets} nets cut back by {cut_statements} statements; wrote {arguments.output}")


def splice(arguments):
    with open(arguments.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    base, _, _, base_spans = read_def(arguments.base)
    routed, _, _, routed_spans = read_def(arguments.routed)
    routes = {}
    for name, first, last in entries(routed, routed_spans["NETS"]):
        if name in wanted:
            routes[name] = parse_route(routed[first:last])[1]
    missing = sorted(wanted - set(routes))
    if missing:
        raise SystemExit(f"route: FAILED: changed nets not among the routed DEF's regular nets: {missing[:5]}")

    # Join each changed net's new wires to its own
    # A new net takes the routed wires. A net of the start keeps its wires
    # and gains the branches to its new pins.
    pieces = []
    cursor = 0
    found = 0
    added = 0
    for name, first, last in entries(base, base_spans["NETS"]):
        if name not in wanted:
            continue
        found += 1
        head, elements = parse_route(base[first:last])
        statements = [element.text for element in elements + routes[name]]
        added += len(routes[name])
        if not statements:
            raise SystemExit(f"route: FAILED: {name} has no wires after the route")
        pieces.append(base[cursor:first])
        pieces.append(head.rstrip().rstrip(";").rstrip() + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n")
        cursor = last
    if found != len(wanted):
        raise SystemExit(f"route: FAILED: {len(wanted) - found} changed nets are not in {arguments.base}")
    pieces.append(base[cursor:])
    output = "".join(pieces)

    # Add the vias that the router defined
    # The VIAS section comes ahead of the nets, so its place is the base's.
    base_vias = {name for name, _, _ in entries(base, base_spans["VIAS"])} if "VIAS" in base_spans else set()
    new_vias = [routed[first:last] for name, first, last in entries(routed, routed_spans["VIAS"])
                if name not in base_vias] if "VIAS" in routed_spans else []
    if new_vias:
        if "VIAS" not in base_spans:
            raise SystemExit("route: FAILED: the router defined vias and the base DEF has no VIAS section")
        start, end = base_spans["VIAS"]
        block = re.sub(r"^VIAS\s+\d+", f"VIAS {len(base_vias) + len(new_vias)}", output[start:end])
        block = block[:block.rindex("END VIAS")] + "".join(new_vias) + "END VIAS"
        output = output[:start] + block + output[end:]
    with open(arguments.output, "w") as handle:
        handle.write(output)
    print(f"route: {found} changed nets take {added} routed statements, {len(new_vias)} vias added; "
          f"wrote {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description="Wires of an ECO's changed nets in a DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prune", help="cut the changed nets' wires back from the pins that they lost")
    step.add_argument("--start", required=True, help="DEF of the start layout")
    step.add_argument("--edited", required=True, help="DEF of the edited layout, with the start's wires")
    step.add_argument("--lef", action="append", required=True, help="LEF files of the technology and the cells")
    step.add_argument("--nets", required=True, help="list of the changed nets")
    step.add_argument("--output", required=True)
    step = commands.add_parser("splice", help="join the routed wires of the changed nets to the layout")
    step.add_argument("--base", required=True, help="DEF whose changed nets hold their own wires alone")
    step.add_argument("--routed", required=True, help="DEF in which the changed nets' new wires are routed")
    step.add_argument("--nets", required=True, help="list of the changed nets")
    step.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prune":
        prune(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
