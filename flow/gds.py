import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, stream, picture = sys.argv[1:4]
top_name = "projector"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# TECHNOLOGY
# KLayout resolves the LEF paths of a technology from the DEF's folder. Where a path does not resolve, the vias of the
# routing are dropped with a warning only, so the paths are rebuilt here from that folder.
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef",
]
definition_folder = os.path.dirname(os.path.abspath(definition))
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.relpath(os.path.join(platform, "lef", lef), definition_folder) for lef in lefs
]
missing = [lef for lef in options.lefdef_config.lef_files if not os.path.isfile(os.path.join(definition_folder, lef))]
if missing:
    sys.exit(f"Error: LEF files not found from {definition_folder}: {' '.join(missing)}")

# DEF
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for library in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", library))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# CHECKS
# The SRAM and register file models have no layout, so only their cells may stay empty.
allowed_empty = re.compile(r"fake.*")
errors = []
vias = 0
for cell in merged.each_cell():
    if cell.name.startswith("VIA_"):
        vias += 1
        if cell.is_empty():
            errors.append(f"via {cell.name} has no shapes")
    elif cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed in {top_name}")
if vias == 0:
    errors.append("the layout has no vias")
for error in errors:
    print(f"Error: {error}")
if errors:
    sys.exit(1)
merged.write(stream)
print(f"{stream}: {merged.cells()} cells, {vias} via cells")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(stream, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
# Cell outlines and the layers inside the cells would cover the wiring, so only M3 to M9 are drawn.
shown = {30, 40, 50, 60, 70, 80, 90}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
