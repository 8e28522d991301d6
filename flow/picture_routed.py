import os

import pya

gds_path = os.environ["PICTURE_GDS"]
png_path = os.environ["PICTURE_PNG"]

# routed layout with the routing layers from Metal2 up and the macros' outlines; Metal1 and the
# cells' own layers would cover everything at this scale
layers = [
    ("Metal2", (10, 0), 0x9fc5e8),
    ("Metal3", (30, 0), 0x93c47d),
    ("Metal4", (50, 0), 0xf6b26b),
    ("Metal5", (67, 0), 0xc27ba0),
    ("TopMetal1", (126, 0), 0x3d3d3d),
]

view = pya.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.clear_layers()
for name, (layer, datatype), colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_path, 1500, 1000)
print(f"wrote {png_path}")
