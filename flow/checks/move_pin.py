# ============================================================================
# move_pin.py  Moves one side pin, for a failing run of the target check
# ============================================================================

import sys

import odb

PORT = "sum_out[5]"
SHIFT_UM = 1.0


def main():
    source, target = sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else sys.argv[1]
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    shift = round(SHIFT_UM * block.getDbUnitsPerMicron())

    pin = block.findBTerm(PORT).getBPins()[0]
    box = pin.getBoxes()[0]
    layer, rect = box.getTechLayer(), (box.xMin(), box.yMin() + shift, box.xMax(), box.yMax() + shift)
    odb.dbBox.destroy(box)
    odb.dbBox.create(pin, layer, *rect)
    print(f"move_pin: {PORT} moved up by {SHIFT_UM} um")

    odb.write_db(database, target)


if __name__ == "__main__":
    main()
