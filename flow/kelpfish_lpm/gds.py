import os
import sys

import pya

# run-time arguments (klayout -rd NAME=VALUE)
platform = globals()["platform"]
def_file = globals()["def_path"]
out_file = globals()["out"]
slice_lef = globals()["slice_lef"]
cell_libraries = globals()["gds"].split(":")

# layouts of the cells, the SRAM and the routed slice
macro_layouts = []
for path in cell_libraries:
    library = pya.Layout()
    library.read(path)
    macro_layouts.append(library)

# routed DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.abspath(slice_lef),
]
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed cell must come with its layout
# The slice must arrive as its routed layout, not as the outline and pins of
# its abstract. KLayout exits 0 on sys.exit with a message, so the message is
# printed and the exit status given as a number.
placed = {instance.cell_index for instance in top.each_inst()}
empty = sorted(
    layout.cell(index).name
    for index in placed
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_")
)
if empty:
    print(f"gds: {len(empty)} placed cells have no layout: {empty[:10]}", flush=True)
    sys.exit(1)
slices = [instance for instance in top.each_inst() if instance.cell.name.startswith("lpm_slice")]
srams = sum(1 for index in layout.each_cell_bottom_up() if layout.cell(index).name == "RM_IHPSG13_1P_512x64_c2_bm_bist")
if len(slices) != 4 or layout.cell(slices[0].cell_index).hierarchy_levels() < 2 or srams != 1:
    print(f"gds: expected four routed slices holding the SRAM layout, found {len(slices)} slices", flush=True)
    sys.exit(1)

# one copy of each kit cell
# The slice GDS brings its own copies of the kit's cells, which the reader
# renames (sg13g2_inv_1$1). Their instances are moved to the kit's cell of the
# same name, and the copies deleted.
# Changing an instance in place reorders its parent's instance list and leaves
# the other instances found before stale, so the copies' instances are saved,
# deleted with the copy and inserted again on the kit's cell.
kit_cells = {cell.name for cell in macro_layouts[0].each_cell()}
merged = 0
moved = 0
instances_before = sum(cell.child_instances() for cell in layout.each_cell())
for cell in list(layout.each_cell()):
    base = cell.name.split("$")[0]
    if "$" not in cell.name or base not in kit_cells or not layout.has_cell(base):
        continue
    original = layout.cell(base).cell_index()
    saved = []
    for parent_index in list(cell.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in parent.each_inst():
            if instance.cell_index == cell.cell_index():
                array = instance.cell_inst.dup()
                array.cell_index = original
                saved.append((parent_index, array, instance.prop_id))
    layout.delete_cell(cell.cell_index())
    for parent_index, array, properties in saved:
        layout.cell(parent_index).insert(array, properties)
    merged += 1
    moved += len(saved)
instances_after = sum(cell.child_instances() for cell in layout.each_cell())
if instances_after != instances_before:
    print(f"gds: the cell merge changed the instance count from {instances_before} to {instances_after}", flush=True)
    sys.exit(1)

# pins on drawing and pin datatypes
# The DEF reader draws pins on the pin datatype (2). They are copied to the
# drawing datatype (0) as well, where the checks look for metal.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 0)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

layout.write(out_file)
print(f"gds: {out_file} written, top {top.name}, {len(list(top.each_inst()))} instances, {merged} cell copies merged with {moved} instances, {copied} pin shapes also on drawing")
