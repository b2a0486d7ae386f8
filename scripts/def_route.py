#!/usr/bin/env python3
"""Wires of an ECO's changed nets in a DEF"""

import argparse
import re
import sys


# Views
def read_lef(paths):
    """Return (pins {macro: {pin: [(layer, x1, y1, x2, y2)]}}, sizes {macro: (w, h)}, vias {via: layers}) in um.

    The metal shapes of the vias, {via: {layer: (x1, y1, x2, y2)}} in um, and
    the width of each metal layer, {layer: um}, are kept in vias under the
    keys "__shapes__" and "__widths__"."""
    pins = {}
    sizes = {}
    vias = {"__shapes__": {}, "__widths__": {}}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for layer, body in re.findall(r"\nLAYER\s+(M\d+)\s*\n(.*?)\nEND\s+\1", text, flags=re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, flags=re.M)
            if width:
                vias["__widths__"][layer] = float(width.group(1))
        for name, body in re.findall(r"\nVIA\s+(\S+)[^\n]*\n(.*?)\nEND\s+\1", text, flags=re.S):
            vias[name] = set(re.findall(r"LAYER\s+(M\d+)\s*;", body))
            shapes = {}
            for layer, rect in re.findall(r"LAYER\s+(M\d+)\s*;\s*RECT\s+([-\d.\s]+);", body):
                shapes[layer] = tuple(float(value) for value in rect.split())
            vias["__shapes__"][name] = shapes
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
    """Metal layers of the vias that the DEF defines, {via: layers}, and their metal shapes in dbu where given."""
    vias = {}
    shapes = {}
    if "VIAS" in spans:
        for name, first, last in entries(text, spans["VIAS"]):
            vias[name] = set(re.findall(r"\b(M\d+)\b", text[first:last]))
            shapes[name] = {layer: tuple(int(value) for value in (x1, y1, x2, y2)) for layer, x1, y1, x2, y2 in
                            re.findall(r"RECT\s+(M\d+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                       text[first:last])}
    return vias, shapes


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


def outline(element, layer, vias, units):
    """Box of an element on one layer in dbu, the wire's width included, or None."""
    if layer not in element.layers(vias):
        return None
    x, y = element.points[0]
    if element.via:
        shape = vias["__def_shapes__"].get(element.via, {}).get(layer)
        if shape is None and layer in vias["__shapes__"].get(element.via, {}):
            shape = tuple(round(value * units) for value in vias["__shapes__"][element.via][layer])
        if shape is None:
            half = round(vias["__widths__"][layer] * units / 2)
            shape = (-half, -half, half, half)
        return (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
    if element.rect:
        return (x + element.rect[0], y + element.rect[1], x + element.rect[2], y + element.rect[3])
    half = round(vias["__widths__"][layer] * units / 2)
    (x1, y1), (x2, y2) = element.points if len(element.points) == 2 else (element.points[0], element.points[0])
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def tcl_word(value):
    return "{" + str(value) + "}"


def prune(arguments):
    pins, sizes, vias = read_lef(arguments.lef)
    pins["__sizes__"] = sizes
    start_text, _, _, start_spans = read_def(arguments.start)
    text, units, components, spans = read_def(arguments.edited)
    layers_of_def_vias, vias["__def_shapes__"] = def_vias(text, spans)
    vias.update(layers_of_def_vias)
    change = set(arguments.change_layers)
    trim = set(arguments.trim_layers or arguments.change_layers)
    release = set(arguments.release_layers)
    route_layers = arguments.route_layers
    with open(arguments.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    start_pins = {}
    for name, first, last in entries(start_text, start_spans["NETS"]):
        if name in changed:
            start_pins[name] = set(connections(re.split(r"\+", start_text[first:last], maxsplit=1)[0]))

    def neighbours(element, others):
        count = 0
        for other in others:
            if other is element:
                continue
            shared = element.layers(vias) & other.layers(vias)
            if any(touch(element.on(layer, vias), other.on(layer, vias)) for layer in shared):
                count += 1
                if count > 1:
                    break
        return count

    # Cut each net back from the pins that it lost
    # A statement on a layer that the ECO may change goes where it lands on
    # a lost pin, or where its wire on a released layer lies over one, since
    # the pin's new net needs that room for its via. Then every such
    # statement that touches at most one other and no pin of the net goes,
    # until none does. A dangling branch on a held layer stays as a stub.
    pieces = []
    cursor = 0
    cut_nets = 0
    cut_statements = 0
    dropped_layers = {}
    plan = []
    for name, first, last in entries(text, spans["NETS"]):
        if name not in start_pins:
            continue
        body = text[first:last]
        head, elements = parse_route(body)
        now = set(connections(re.split(r"\+", body, maxsplit=1)[0]))
        lost = start_pins[name] - now
        if not elements:
            continue
        boxes = pin_boxes(pins, components, now | lost, units)
        kept_pins = sorted(pin for pin in now if pin in boxes)

        def cuttable(element):
            return element.layers(vias) <= trim

        def over_lost(element):
            for pin in lost:
                for layer, x1, y1, x2, y2 in boxes.get(pin, []):
                    if touches_pin(element, [(layer, x1, y1, x2, y2)], vias):
                        return True
                    for upper in release & element.layers(vias):
                        if overlap(outline(element, upper, vias, units), (x1, y1, x2, y2)):
                            return True
            return False

        def open_end(element, others):
            """Whether a via has a layer, or a segment an end, that meets no other statement and no kept pin.

            A patch joins nothing, so it counts for neither."""
            others = [other for other in others if not other.rect]
            if element.rect:
                return neighbours(element, others) == 0
            if element.via:
                ends = [(layer, element.points[0]) for layer in sorted(element.layers(vias))]
            else:
                ends = [(element.layer, point) for point in element.points[:2]]
            for layer, point in ends:
                spot = [point, point]
                if any(touch(spot, [(x1, y1), (x2, y2)]) for pin in kept_pins
                       for pin_layer, x1, y1, x2, y2 in boxes[pin] if pin_layer == layer):
                    continue
                if not any(other is not element and layer in other.layers(vias)
                           and touch(spot, other.on(layer, vias)) for other in others):
                    return True
            return False

        alive = [element for element in elements if not (cuttable(element) and over_lost(element))]
        while True:
            dropped = [element for element in alive if cuttable(element) and open_end(element, alive)]
            if not dropped:
                break
            alive = [element for element in alive if all(element is not other for other in dropped)]
        gone = [element for element in elements if all(element is not other for other in alive)]

        # Refuse a cut on a held layer
        counts = {}
        for element in gone:
            label = element.via or element.layer
            counts[label] = counts.get(label, 0) + 1
            dropped_layers[label] = dropped_layers.get(label, 0) + 1
            held = element.layers(vias) - change
            if held:
                raise SystemExit(f"route: FAILED: cutting {name} back would remove {element.text}, "
                                 f"which is on the held layer {sorted(held)[0]}")

        # Find the pieces of wire left and the pins off them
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
        roots = sorted({root(index) for index in range(len(alive))})
        on_wire = [pin for pin in kept_pins if any(touches_pin(element, boxes[pin], vias) for element in alive)]
        off_wire = [pin for pin in kept_pins if pin not in on_wire]
        ports = sorted(pin for pin in now if pin[0] == "PIN")

        if gone:
            statements = [element.text for element in alive]
            route = ("      + ROUTED " + "\n      NEW ".join(statements) + " ;\n") if statements else ""
            pieces.append(text[cursor:first])
            pieces.append(head.rstrip().rstrip(";").rstrip() + ("\n" + route if route else " ;\n"))
            cursor = last
            cut_nets += 1
            cut_statements += len(gone)
            summary = ", ".join(f"{label} x{count}" for label, count in sorted(counts.items()))
            print(f"route: {name} loses {len(lost)} pins and {len(gone)} of {len(elements)} statements ({summary}); "
                  f"{len(roots)} pieces of wire hold {len(on_wire)} pins")

        # Plan the branches
        # The pins that the wire still holds leave the net in the route
        # session, and each piece of wire gets an anchor on a routing layer
        # nearest the pins off the wire, so that the router draws only the
        # branches that join the anchors and those pins.
        stubs = [element for element in alive if element.via and (element.layers(vias) - change)
                 and open_end(element, alive)]
        if not alive or (not off_wire and len(roots) <= 1 and not stubs):
            continue
        if off_wire:
            centres = [((box[1] + box[3]) / 2, (box[2] + box[4]) / 2) for pin in off_wire for box in boxes[pin][:1]]
        else:
            centres = [element.points[0] for element in alive]
        target = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        # An anchor lies on the centre line of a wire, so that the branch
        # ends on that wire and not beside it. A via serves only where the
        # piece has no wire on a routing layer.
        anchors = []
        for group in roots:
            best = None
            for index, element in enumerate(alive):
                if root(index) != group:
                    continue
                for layer in route_layers:
                    box = outline(element, layer, vias, units)
                    if box is None:
                        continue
                    half = round(vias["__widths__"][layer] * units / 2)
                    if element.via or element.rect or len(element.points) != 2:
                        rank = 1
                        x, y = element.points[0]
                        line = (x, y, x, y)
                    else:
                        rank = 0
                        (x1, y1), (x2, y2) = element.points
                        line = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    x = min(max(round(target[0]), line[0]), line[2])
                    y = min(max(round(target[1]), line[1]), line[3])
                    spot = abs(x - target[0]) + abs(y - target[1])
                    reach = arguments.anchor_length
                    anchor = (layer, max(line[0], x - reach) - half, max(line[1], y - reach) - half,
                              min(line[2], x + reach) + half, min(line[3], y + reach) + half)
                    if best is None or (rank, spot, anchor) < best:
                        best = (rank, spot, anchor)
            if best is None:
                raise SystemExit(f"route: FAILED: a piece of {name}'s wire has no shape on {' or '.join(route_layers)} "
                                 f"to join")
            anchors.append(best[2])

        # Join the held stubs
        # A branch on a held layer that led to a lost pin stays, and its
        # open end, a via down to the routing layers, gets an anchor of its
        # own so that the new wire ends there and leaves no dead end.
        for element in alive:
            if all(element is not stub for stub in stubs):
                continue
            for layer in route_layers:
                box = outline(element, layer, vias, units)
                if box is not None:
                    half = round(vias["__widths__"][layer] * units / 2)
                    x, y = element.points[0]
                    anchors.append((layer, x - half, y - half, x + half, y + half))
                    break
        plan.append((name, on_wire + ports, anchors, off_wire))
        print(f"route: {name} is routed from {len(anchors)} anchors to {len(off_wire)} pins off its wire: "
              + ", ".join(f"{instance}/{pin}" for instance, pin in off_wire[:6]) + (" ..." if len(off_wire) > 6 else ""))

    pieces.append(text[cursor:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    with open(arguments.plan, "w") as handle:
        handle.write("# Written by scripts/def_route.py prune: pins held by their wire, and anchors in dbu\n")
        handle.write("set route_plan [dict create]\n")
        for name, held, anchors, _ in plan:
            held_text = " ".join("{" + tcl_word(instance) + " " + tcl_word(pin) + "}" for instance, pin in held)
            anchor_text = " ".join("{" + " ".join(str(value) for value in anchor) + "}" for anchor in anchors)
            handle.write(f"dict set route_plan {tcl_word(name)} [dict create held {{{held_text}}} "
                         f"anchors {{{anchor_text}}}]\n")
    summary = ", ".join(f"{label} x{count}" for label, count in sorted(dropped_layers.items()))
    print(f"route: {cut_nets} nets cut back by {cut_statements} statements ({summary or 'none'}), "
          f"{len(plan)} nets routed as branches; wrote {arguments.output} and {arguments.plan}")


def trim_overlaps(held, branches):
    """The branches' statements less the parts that lie along the net's held wire on its own track."""
    tracks = {}
    points = set()
    for element in held:
        if element.via:
            points.add((element.layer, element.via, element.points[0]))
        elif len(element.points) == 2 and not element.rect:
            (x1, y1), (x2, y2) = element.points
            if y1 == y2:
                tracks.setdefault((element.layer, "y", y1), []).append((min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                tracks.setdefault((element.layer, "x", x1), []).append((min(y1, y2), max(y1, y2)))
    kept = []
    for element in branches:
        if element.via:
            if (element.layer, element.via, element.points[0]) not in points:
                kept.append(element.text)
            continue
        if len(element.points) != 2 or element.rect or "TAPER" in element.text or "MASK" in element.text:
            kept.append(element.text)
            continue
        (x1, y1), (x2, y2) = element.points
        if y1 == y2:
            key, start, end, fixed = (element.layer, "y", y1), min(x1, x2), max(x1, x2), y1
        elif x1 == x2:
            key, start, end, fixed = (element.layer, "x", x1), min(y1, y2), max(y1, y2), x1
        else:
            kept.append(element.text)
            continue
        parts = [(start, end)]
        for low, high in tracks.get(key, []):
            parts = [piece for first, last in parts
                     for piece in ((first, min(last, low)), (max(first, high), last)) if piece[1] > piece[0]]
        if parts == [(start, end)]:
            kept.append(element.text)
            continue
        for first, last in parts:
            ends = ((first, fixed), (last, fixed)) if key[1] == "y" else ((fixed, first), (fixed, last))
            kept.append(f"{element.layer} ( {ends[0][0]} {ends[0][1]} ) ( {ends[1][0]} {ends[1][1]} )")
    return kept


def splice(arguments):
    with open(arguments.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    base, _, _, base_spans = read_def(arguments.base)
    routed, _, _, routed_spans = read_def(arguments.routed)
    vias = def_vias(routed, routed_spans)[0]
    for path in arguments.lef:
        vias.update(read_lef([path])[2])
    routes = {}
    for name, first, last in entries(routed, routed_spans["NETS"]):
        if name in wanted:
            routes[name] = parse_route(routed[first:last])[1]

    # Refuse new wire on a held layer
    change = set(arguments.change_layers)
    for name, elements in sorted(routes.items()):
        for element in elements:
            held = element.layers(vias) - change
            if held:
                raise SystemExit(f"route: FAILED: the router put {element.text} of {name} on the held layer "
                                 f"{sorted(held)[0]}")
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
    trimmed = 0
    for name, first, last in entries(base, base_spans["NETS"]):
        if name not in wanted:
            continue
        found += 1
        head, elements = parse_route(base[first:last])
        branches = trim_overlaps(elements, routes[name])
        statements = [element.text for element in elements] + branches
        added += len(branches)
        trimmed += len(routes[name]) - len(branches)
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
    print(f"route: {found} changed nets take {added} routed statements ({trimmed} that lay on their own wire left out), "
          f"{len(new_vias)} vias added; "
          f"wrote {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description="Wires of an ECO's changed nets in a DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prune", help="cut the changed nets' wires back from the pins that they lost")
    step.add_argument("--start", required=True, help="DEF of the start layout")
    step.add_argument("--edited", required=True, help="DEF of the edited layout, with the start's wires")
    step.add_argument("--lef", action="append", required=True, help="LEF files of the technology and the cells")
    step.add_argument("--nets", required=True, help="list of the changed nets")
    step.add_argument("--change-layers", nargs="+", default=["M1", "M2", "M3"],
                      help="metal layers that the ECO may change; a via between two of them may change too")
    step.add_argument("--trim-layers", nargs="+", help="layers that the cut-back may take (the change's layers)")
    step.add_argument("--release-layers", nargs="+", default=["M2"],
                      help="layers whose wire over a lost pin is taken off")
    step.add_argument("--route-layers", nargs="+", default=["M2", "M3"], help="layers that the anchors lie on")
    step.add_argument("--anchor-length", type=int, default=200, help="half length of an anchor along its wire, dbu")
    step.add_argument("--output", required=True)
    step.add_argument("--plan", required=True, help="route plan for the route session (Tcl)")
    step = commands.add_parser("splice", help="join the routed wires of the changed nets to the layout")
    step.add_argument("--base", required=True, help="DEF whose changed nets hold their own wires alone")
    step.add_argument("--routed", required=True, help="DEF in which the changed nets' new wires are routed")
    step.add_argument("--lef", action="append", required=True, help="LEF file of the technology")
    step.add_argument("--change-layers", nargs="+", default=["M1", "M2", "M3"],
                      help="metal layers that the ECO may change; a via between two of them may change too")
    step.add_argument("--nets", required=True, help="list of the changed nets")
    step.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prune":
        prune(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
