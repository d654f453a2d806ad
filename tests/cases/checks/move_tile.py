# ============================================================================
# move_tile.py  Move the outermost western tile, for a failing channel check
# ============================================================================

import sys

import odb

# Deliberate test damage: lane 0 moves 12 um west, which widens its channel
# to lane 1 from 4 um to 16 um.
SHIFT_UM = 12.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "svr_lane"]
outer = min(tiles, key=lambda tile: tile.getBBox().xMin())
status = outer.getPlacementStatus()
outer.setPlacementStatus("PLACED")
x, y = outer.getLocation()
outer.setLocation(x - round(SHIFT_UM * block.getDbUnitsPerMicron()), y)
outer.setPlacementStatus(status)
print(f"move_tile: {outer.getName()} moved {SHIFT_UM} um west")
odb.write_db(database, sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
