# Layout stream

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_file = os.path.abspath(def_path)
gds_file = os.path.abspath(gds_path)

# Take the layer map and reader settings of the platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name every LEF by its full path, since the platform's paths count from the DEF's folder
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
)]

# Take each cell from the library's own layout, as an instance
# The SRAM has no layout in the platform, so its cell stays empty.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_R_220121a.gds",
)]

print(f"gds: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Check that every cell but the SRAM has a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).bbox().empty()})
missing = [name for name in empty if name != "fakeram_256x64"]
print(f"gds: top cell {top.name}, {len(list(top.each_child_cell()))} child cells, empty: {', '.join(empty) or 'none'}")
if missing:
    sys.exit(f"gds: cells without a layout: {', '.join(missing)}")

# Draw each port's pin in metal where its wire leaves part of it bare
# The layer map puts pins on datatype 251 alone, and a deck or a top that reads drawn metal
# would see the wire end short of the pin. Pins of unused inputs have no wire and stay as they are.
copied = 0
for level in range(1, 10):
    pin_index = layout.find_layer(f"M{level}.PIN")
    drawn_index = layout.find_layer(f"M{level}")
    if pin_index is None or drawn_index is None:
        continue
    for shape in top.shapes(pin_index).each():
        pin = db.Region(shape.polygon)
        drawn = db.Region(top.begin_shapes_rec_touching(drawn_index, shape.bbox()))
        if not drawn.interacting(pin).is_empty() and not (pin - drawn).is_empty():
            top.shapes(drawn_index).insert(shape.polygon)
            copied += 1
print(f"gds: {copied} port pins drawn in metal")

# Write without time stamps, so that the same DEF gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
