# ============================================================================
# swap_top_pins.py  Swap two south pins of lane 8 in a placed top
# ============================================================================

import sys

import odb

# Deliberate test damage: the top check must then find lane 8 out of order.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

first, second = (block.findBTerm(name).getBPins()[0] for name in ("rx_stokes[256]", "rx_stokes[257]"))
first_box, second_box = first.getBoxes()[0], second.getBoxes()[0]
layer = first_box.getTechLayer()
rects = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (first_box, second_box)]
for pin, rect in zip((first, second), reversed(rects)):
    bterm = pin.getBTerm()
    odb.dbBPin.destroy(pin)
    moved = odb.dbBPin.create(bterm)
    odb.dbBox.create(moved, layer, *rect)
    moved.setPlacementStatus("FIRM")

odb.write_db(database, sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
