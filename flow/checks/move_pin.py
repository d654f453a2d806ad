# ============================================================================
# move_pin.py  Moves one tile pin, for a failing target check
# ============================================================================

import sys

import odb

PORT = "sum_out[5]"
SHIFT_UM = 1.0


def main():
    source = sys.argv[1]
    target = sys.argv[2] if len(sys.argv) > 2 else source
    port = sys.argv[3] if len(sys.argv) > 3 else PORT
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    shift = round(SHIFT_UM * block.getDbUnitsPerMicron())

    # A side pin moves north along its edge, a south or north pin east.
    pin = block.findBTerm(port).getBPins()[0]
    box = pin.getBoxes()[0]
    side = box.xMin() == die.xMin() or box.xMax() == die.xMax()
    dx, dy = (0, shift) if side else (shift, 0)
    layer, rect = box.getTechLayer(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
    odb.dbBox.destroy(box)
    odb.dbBox.create(pin, layer, *rect)
    print(f"move_pin: {port} moved {'north' if side else 'east'} by {SHIFT_UM} um")

    odb.write_db(database, target)


if __name__ == "__main__":
    main()
