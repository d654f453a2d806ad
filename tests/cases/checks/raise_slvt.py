# ============================================================================
# raise_slvt.py  Swap RVT cells to SLVT, for a failing SLVT check
# ============================================================================

import sys

import odb

# Deliberate test damage: 5% of the cells move from RVT to SLVT in place,
# which takes the tile from 24.5% to about 30% SLVT.
SHARE = 0.05

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
cells = [inst for inst in block.getInsts()
         if inst.getMaster().isCore() and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
swapped = 0
for inst in cells:
    name = inst.getMaster().getName()
    if swapped >= SHARE * len(cells) or not name.endswith("_ASAP7_75t_R"):
        continue
    twin = database.findMaster(name[:-1] + "SL")
    if twin is not None:
        inst.swapMaster(twin)
        swapped += 1
print(f"raise_slvt: {swapped} cells swapped to SLVT")
odb.write_db(database, sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
