# Layout picture of a routed level, drawn from its stream

import os
import sys

import klayout.lay as lay

gds_path = sys.argv[1]
png_path = sys.argv[2]

# Metal layers, lowest first, stippled so that lower layers show through
METALS = [
    ("M1", 19, "#b0b0b0"),
    ("M2", 20, "#4060ff"),
    ("M3", 30, "#20a040"),
    ("M4", 40, "#e08000"),
    ("M5", 50, "#d02020"),
    ("M6", 60, "#9030c0"),
    ("M7", 70, "#00a0a0"),
    ("M8", 80, "#806040"),
    ("M9", 90, "#404040"),
]
OUTLINE_LAYER = 235

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_path, False)
view.clear_layers()
for name, layer, colour in METALS:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.name = name
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 5
    view.insert_layer(view.end_layers(), node)
outline = lay.LayerPropertiesNode()
outline.source = f"{OUTLINE_LAYER}/0@1"
outline.name = "outline"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 660)
print(f"picture: wrote {png_path} ({os.path.getsize(png_path)} bytes)")
