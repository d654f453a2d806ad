# ============================================================================
# layout_image.py  Pictures of the placed top from its DEF
# ============================================================================

import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
config.lef_files = [os.path.abspath(path) for path in os.environ["TOP_LEFS"].split() + [os.environ["TOP_LANE_LEF"]]]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINES (201/0)"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, "")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Flat, so that no cell frame or name is drawn
layout = view.cellview(0).layout()
top = layout.top_cell()
top.flatten(True)
view.max_hier()
view.clear_layers()

# Cell and macro outlines as frames, and the block's pins
styles = [("OUTLINES", 0x2b4f84, 1), ("M5.PIN", 0xd9534f, 0)]
for name, colour, pattern in styles:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            layer = pya.LayerPropertiesNode()
            layer.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = pattern
            view.insert_layer(view.end_layers(), layer)

# Whole block, then the controller region at the centre
box = top.dbbox()
view.zoom_box(box)
view.save_image(os.environ["PNG"], 2400, int(2400 * box.height() / box.width()) + 40)
centre = box.center()
half_width = 0.13 * box.width()
view.zoom_box(pya.DBox(centre.x - half_width, box.bottom, centre.x + half_width, box.top))
view.save_image(os.environ["PNG"].replace(".png", "_centre.png"), 1600, int(1600 * box.height() / (2 * half_width)))
