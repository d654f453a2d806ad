# ============================================================================
# stream_gds.py  Top GDS from the final DEF, cells and tile layout
# ============================================================================

import os
import sys

import pya

TECH = os.environ["KLAYOUT_TECH"]
DEF = os.environ["DEF"]
CELL_GDS = os.environ["CELL_GDS"].split()
BLOCK_GDS = os.environ["BLOCK_GDS"].split()
EMPTY_CELLS = os.environ.get("EMPTY_CELLS", "").split()
GDS = os.environ["GDS"]
TOP = os.environ["TOP"]

# DEF with the technology, cell and macro LEFs
# The technology file names its LEFs relative to the DEF's folder. Read
# from anywhere else, KLayout drops the router's vias with a warning only.
technology = pya.Technology()
technology.load(TECH)
layout = pya.Layout()
layout.read(DEF, technology.load_layout_options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"stream_gds: no cell {TOP} in {DEF}")

# Cells from the LEF give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# The tile's GDS holds the kit cells it uses as well, so each cell read
# again replaces the earlier copy rather than adding a second set of shapes.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in CELL_GDS + BLOCK_GDS:
    layout.read(path, options)

# Top cell and what it uses, nothing else
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(TOP).copy_tree(top)

# The kit's SRAMs have no layout, only their abstract.
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name not in EMPTY_CELLS)
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells have no layout, e.g. {empty[0]}")

# Router vias
# Each via of the router is a cell of its own; none at all means the LEFs
# were not found.
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    sys.exit("stream_gds: the layout has no vias")

stream.write(GDS)
print(f"stream_gds: {GDS} with {stream.cells()} cells, {vias} of them vias")
