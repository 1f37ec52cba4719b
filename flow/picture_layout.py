# Layout picture of a routed level

import os
import sys

import klayout.lay as lay

gds_path = sys.argv[1]
png_path = sys.argv[2]
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

# Load the stream with the kit's layer colours, all levels of hierarchy shown
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 740)
print(f"picture: wrote {png_path} ({os.path.getsize(png_path)} bytes)")
