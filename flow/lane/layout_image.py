# ============================================================================
# layout_image.py  Picture of a placed lane tile from its DEF
# ============================================================================

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + f"/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "CELLS (201/0)"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, "")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Flat, so that no cell frame or name is drawn
layout = view.cellview(0).layout()
layout.top_cell().flatten(True)
view.max_hier()
view.clear_layers()

# Cells, then the M5 and M6 straps and pins
styles = [("CELLS", 0xa9c4e8, 0x2b4f84, 0), ("M5", 0xd9534f, 0xd9534f, 0), ("M6", 0x3c9a48, 0x3c9a48, 0)]
for prefix, fill, frame, pattern in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.name or "").startswith(prefix):
            layer = pya.LayerPropertiesNode()
            layer.source = f"{info.layer}/{info.datatype}@1"
            layer.fill_color = fill
            layer.frame_color = frame
            layer.dither_pattern = pattern
            view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
view.save_image(os.environ["PNG"], 480, 1600)
