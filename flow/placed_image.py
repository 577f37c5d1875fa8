import sys

import klayout.db as db
import klayout.lay as lay

outline, picture = sys.argv[1], sys.argv[2]

# LAYERS BY KIND
styles = {
    "pin": "#d08000",
    "keepout": "#c03030",
    "macro": "#2f5f9f",
    "flop": "#3f9f4f",
    "cell": "#a0a0a0",
    "die": "#000000",
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles, 1)}

with open(outline) as lines:
    for line in lines:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, box)))

# VIEW
layout.write(picture + ".oas")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(picture + ".oas", False)
view.clear_layers()
for number, (kind, color) in enumerate(styles.items(), 1):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if kind in ("die", "keepout") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
