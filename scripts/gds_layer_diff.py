#!/usr/bin/env python3
"""Layers that differ between two layouts of one top"""

import argparse
import collections
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers on which two layouts of one top differ")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            sys.exit(f"layers: FAILED: {path} has no cell {args.top}")
        layouts.append(layout)
    before, after = layouts

    # Instances of the top cell, by cell and place
    def instances(layout):
        found = collections.Counter()
        for instance in layout.cell(args.top).each_inst():
            found[(instance.cell.name, str(instance.dcplx_trans))] += 1
        return found

    # Layers that a cell and its children draw on
    def cell_layers(layout, name, cache={}):
        key = (id(layout), name)
        if key not in cache:
            cell = layout.cell(name)
            drawn = set()
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    drawn.add((info.layer, info.datatype))
            cache[key] = drawn
        return cache[key]

    # Shapes of the top cell itself, by layer
    def own_shapes(layout):
        shapes = collections.defaultdict(collections.Counter)
        cell = layout.cell(args.top)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                shapes[(info.layer, info.datatype)][str(shape)] += 1
        return shapes

    changed = collections.defaultdict(lambda: [0, db.DBox()])
    instances_before, instances_after = instances(before), instances(after)
    for layout, ours, theirs in ((before, instances_before, instances_after), (after, instances_after, instances_before)):
        for (name, place), count in (ours - theirs).items():
            box = layout.cell(name).dbbox()
            transform = db.DCplxTrans.from_s(place)
            for layer in cell_layers(layout, name):
                changed[layer][0] += count
                changed[layer][1] += transform * box
    shapes_before, shapes_after = own_shapes(before), own_shapes(after)
    for layer in set(shapes_before) | set(shapes_after):
        difference = (shapes_before[layer] - shapes_after[layer]) + (shapes_after[layer] - shapes_before[layer])
        if difference:
            changed[layer][0] += sum(difference.values())
            for layout, shapes in ((before, shapes_before), (after, shapes_after)):
                index = layout.find_layer(layer[0], layer[1])
                if index is None:
                    continue
                for shape in layout.cell(args.top).shapes(index).each():
                    if str(shape) in difference:
                        changed[layer][1] += shape.dbbox()

    lines = [f"# Layers on which {args.after} differs from {args.before}, top cell {args.top}",
             "# layer datatype changed_objects x_min y_min x_max y_max (um)"]
    for layer in sorted(changed):
        count, box = changed[layer]
        lines.append(f"{layer[0]} {layer[1]} {count} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    unchanged = sorted({(layout.get_info(i).layer, layout.get_info(i).datatype) for layout in layouts
                        for i in layout.layer_indexes()} - set(changed))
    lines.append("# unchanged layers: " + " ".join(f"{layer}/{datatype}" for layer, datatype in unchanged))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"layers: {len(changed)} layers differ, {len(unchanged)} are unchanged; report in {args.report}")


if __name__ == "__main__":
    sys.exit(main())
