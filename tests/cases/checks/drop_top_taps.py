# ============================================================================
# drop_top_taps.py  Remove the block's own tap cells from a copy of its GDS
# ============================================================================
#
# Deliberate test damage: every tap cell placed directly in the top cell is
# deleted, so that the block's own rows lose their taps while the tiles keep
# theirs.
#
#     klayout -zz -r tests/cases/checks/drop_top_taps.py -rd gds=IN.gds -rd out=OUT.gds

import klayout.db as kdb

layout = kdb.Layout()
layout.read(gds)  # noqa: F821 (given with -rd)
top = layout.top_cell()
doomed = [inst for inst in top.each_inst() if inst.cell.name.startswith("TAPCELL_")]
for inst in doomed:
    inst.delete()
for cell in list(layout.each_cell()):
    if cell.name.startswith("TAPCELL_") and cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())
layout.write(out)  # noqa: F821 (given with -rd)
print(f"drop_top_taps: {len(doomed)} tap cells deleted from {top.name}")
