# Top GDS merge

import os
import re
import sys

import pya


def fail(message):
    print(f"merge: FAILED: {message}")
    sys.exit(1)


# Make the LEF paths absolute
# The reader looks for relative LEF paths beside the DEF, and a LEF that it
# misses leaves its macros without a size, so mirrored instances land in the
# wrong place.
lef_list = [os.path.abspath(path) for path in lef_files.split()]
for path in lef_list:
    if not os.path.exists(path):
        fail(f"no LEF {path}")
gds_list = gds_files.split()
black_box_patterns = [re.compile(pattern) for pattern in black_boxes.split()]

# Collect the cell layouts
# The kit's libraries come first. The tile's GDS holds its own copies of the
# kit's cells, so a cell that is already there keeps the kit's layout and the
# tile's instances point at it.
cells = pya.Layout()
for path in gds_list:
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    cells.read(path, options)
    print(f"merge: read {path}, {cells.cells()} cells so far")

# Read the routed design
# The DEF takes every cell's layout from the collected cells, with the
# platform's layer map for its own wires, vias and pins.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_list
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [cells]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge: read {def_file}, top cell {top.name}")

# Check that every placed cell has a layout
# Only the SRAMs may stay empty, because the kit has no GDS for them.
empty = {}
black = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox().empty():
        name = cell.name
        if any(pattern.fullmatch(name) for pattern in black_box_patterns):
            black[name] = black.get(name, 0) + 1
        else:
            empty[name] = empty.get(name, 0) + 1
for name, count in sorted(black.items()):
    print(f"merge: {count} instances of {name} stay black boxes")
if empty:
    listed = ", ".join(f"{name} ({count})" for name, count in sorted(empty.items()))
    fail(f"cells without a layout: {listed}")

layout.write(out_file)
print(f"merge: wrote {out_file} with {layout.cells()} cells")
