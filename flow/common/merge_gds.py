# Merge a block's GDS

import sys

import pya

# Read the settings
# KLayout passes each -rd NAME=VALUE as a global variable.
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()

# Load the kit's cell layouts
cell_layouts = []
cell_names = set()
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
    cell_names.update(cell.name for cell in library.each_cell())
print(f"merge: {len(cell_names)} cells in {len(cell_gds_files)} kit GDS files", flush=True)

# Read the DEF with the kit's layer map
# The LEF paths in the technology file count from the DEF's folder, so they
# are replaced by absolute ones, without which the signal vias are lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge: read {def_file}, top cell {top.name}", flush=True)

# Check that every placed cell has the kit's layout
missing = set()
instances = 0
for instance in top.each_inst():
    instances += 1
    name = instance.cell.name
    if instance.cell.is_ghost_cell() or instance.cell.bbox().empty():
        missing.add(name)
    elif not name.startswith("VIA") and name not in cell_names and "$" not in name:
        missing.add(name)
if missing:
    print(f"FAIL: {len(missing)} cells without a layout: {' '.join(sorted(missing)[:10])}", flush=True)
    sys.exit(1)

# Check that the signal vias came through
via_shapes = 0
for number in (21, 25, 35, 45):
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        via_shapes += 1
        shapes.next()
if via_shapes == 0:
    print("FAIL: the GDS has no vias on V1 to V4", flush=True)
    sys.exit(1)

layout.write(gds_file)
print(f"merge: wrote {gds_file}, {instances} instances, {via_shapes} via shapes on V1 to V4", flush=True)
