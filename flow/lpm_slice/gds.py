import os
import sys

import pya

# run-time arguments (klayout -rd NAME=VALUE)
platform = globals()["platform"]
def_file = globals()["def_path"]
out_file = globals()["out"]
cell_libraries = globals()["gds"].split(":")

# layouts of the cells and the SRAM from the kit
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
    os.path.join(platform, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed cell must come with its layout
# Only the cells that the DEF places are checked, because the SRAM layout holds
# empty cells of its own. KLayout exits 0 on sys.exit with a message, so the
# message is printed and the exit status given as a number.
placed = {instance.cell_index for instance in top.each_inst()}
empty = sorted(
    layout.cell(index).name
    for index in placed
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_")
)
if empty:
    print(f"gds: {len(empty)} placed cells have no layout: {empty[:10]}", flush=True)
    sys.exit(1)

# pins on drawing and pin datatypes
# The DEF reader draws pins on the pin datatype (2). They are copied to the
# drawing datatype (0) as well, where the checks and the top look for metal.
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
print(f"gds: {out_file} written, top {top.name}, {len(list(top.each_inst()))} instances, {copied} pin shapes also on drawing")
