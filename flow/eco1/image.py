# ============================================================================
# image.py  Picture of the controller with the ECO's cells marked
# ============================================================================

import os
import re

import pya

LAYERS = [
    ("M1", 19, 0xe8e8e8, 0xd0d0d0),
    ("M2", 20, 0xcfe2f3, 0xa4c2f4),
    ("M3", 30, 0xfff2cc, 0xffe599),
]
MARK = (1000, 0)
MARGIN = 4.0

view = pya.LayoutView()
index = view.load_layout(os.environ["GDS"], False)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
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

# New cells from the edit report, drawn on a layer of their own in this view only
boxes = []
added = re.compile(r"^\s+added\s+\S+\s+\S+\s+\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
for line in open(os.environ["EDIT_REPORT"]):
    match = added.match(line)
    if match:
        boxes.append(pya.DBox(*map(float, match.groups())))
if not boxes:
    raise SystemExit("image: no added cell in the edit report")
# Each cell is framed 0.5 um wide, so that it shows at this scale.
mark = layout.layer(*MARK)
for box in boxes:
    top.shapes(mark).insert(box.enlarged(0.5, 0.5))
layer = pya.LayerPropertiesNode()
layer.source = f"{MARK[0]}/{MARK[1]}@1"
layer.name = "ECO cells"
layer.fill_color = 0xd00000
layer.frame_color = 0xd00000
layer.width = 4
layer.dither_pattern = 1

# The first layer of the list is drawn on top.
view.insert_layer(view.begin_layers(), layer)

region = boxes[0]
for box in boxes[1:]:
    region = region + box
view.zoom_box(region.enlarged(MARGIN, MARGIN))
view.save_image(os.environ["PNG"], 1600, 1000)
