# ============================================================================
# final_image.py  Picture of the routed block from its GDS
# ============================================================================

import os

import pya

# Routing layers, lowest first, as GDS layer, fill and frame colour. The
# supply layers above M7 are left out, since they would cover the rest.
LAYERS = [
    ("M2", 20, 0x9fc5e8, 0x6fa8dc),
    ("M3", 30, 0xffe599, 0xf1c232),
    ("M4", 40, 0xb4a7d6, 0x8e7cc3),
    ("M5", 50, 0xd9534f, 0xd9534f),
    ("M6", 60, 0x3c9a48, 0x3c9a48),
    ("M7", 70, 0xf6b26b, 0xe69138),
]

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()

for name, number, fill, frame in LAYERS:
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.name = name
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = 0
    layer.transparent = True
    view.insert_layer(view.end_layers(), layer)

# The block is about 5.6 times as wide as it is tall.
view.zoom_fit()
view.save_image(os.environ["PNG"], 2800, 500)
