# Layout picture of the placed top

import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path = sys.argv[1]
png_path = sys.argv[2]
with open(boxes_path) as handle:
    picture = json.load(handle)

# One layer a kind, drawn in this order
layout = db.Layout()
layout.dbu = 1.0 / picture["database_units"]
top_cell = layout.create_cell("ciu_top")
styles = [
    ("die", "#404040", "#ffffff", 1),
    ("blockage", "#f2e6cc", "#f2e6cc", 0),
    ("tile", "#3a5f8a", "#c9d9ec", 0),
    ("sram", "#8a3a3a", "#e8b4b4", 0),
    ("cell", "#2e7d32", "#2e7d32", 0),
    ("pin", "#000000", "#000000", 0),
]
kinds = {}
for number, (kind, frame, fill, dither) in enumerate(styles):
    kinds[number + 1] = kind
    layer = layout.layer(number + 1, 0)
    for x_low, y_low, x_high, y_high in picture["boxes"][kind]:
        top_cell.shapes(layer).insert(db.Box(x_low, y_low, x_high, y_high))

# Render from a file beside the boxes
layout_path = os.path.splitext(boxes_path)[0] + ".oas"
layout.write(layout_path)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_path, True)
view.max_hier()

# Colour the layers by kind
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    frame, fill, dither = [style[1:] for style in styles if style[0] == kinds[properties.source_layer]][0]
    properties.frame_color = 0xFF000000 | int(frame[1:], 16)
    properties.fill_color = 0xFF000000 | int(fill[1:], 16)
    properties.dither_pattern = dither
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_path, 900, 740)
print(f"picture: wrote {png_path} ({os.path.getsize(png_path)} bytes)")
