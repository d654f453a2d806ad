# ============================================================================
# gds_wells.py  Every n-well of a GDS, at any depth, reaches a tap cell
# ============================================================================
#
# Stand-in for the wells item of the sign-off command's layout comparison at
# the block level, which counts the n-wells inside the hardened tiles but not
# the tap cells that the tiles hold. Here the layout is read to every depth:
# the n-well drawing (layer 1/0) is merged over the whole die, and each merged
# n-well must overlap the outline of a tap cell placed at any level.
#
#     klayout -zz -r flow/checks/gds_wells.py -rd gds=FINAL.gds [-rd top=NAME]
#
# Prints PASS or FAIL with the count and the first places, and exits 1 on a
# miss or on a layout it cannot read.

import sys

import klayout.db as kdb

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL_"
SHOWN = 5


def fail(text):
    print(f"FAIL  n-wells to taps: {text}")
    sys.exit(1)


def main():
    path = globals().get("gds")
    if not path:
        fail("no layout given (-rd gds=...)")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own error types
        fail(f"{path} cannot be read: {error}")

    name = globals().get("top")
    if name:
        top = layout.cell(name)
        if top is None:
            fail(f"{path} has no cell {name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with -rd top=...")
        top = tops[0]

    well_index = layout.find_layer(*NWELL)
    if well_index is None:
        fail(f"{path} has no layer {NWELL[0]}/{NWELL[1]}")
    wells = kdb.Region(top.begin_shapes_rec(well_index))
    wells.merge()

    taps = kdb.Region()
    tap_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(TAP_PREFIX)]
    count = 0
    if tap_cells:
        iterator = top.begin_instances_rec()
        iterator.targets = tap_cells
        while not iterator.at_end():
            box = iterator.inst_cell().bbox().transformed(iterator.trans() * iterator.inst_trans())
            taps.insert(box)
            count += 1
            iterator.next()

    total = wells.count()
    if total == 0:
        fail(f"{path} has no n-well in {top.name}")
    if count == 0:
        fail(f"{path} has no tap cell under {top.name}")

    lonely = wells.not_interacting(taps)
    misses = lonely.count()
    places = []
    for polygon in lonely.each():
        centre = polygon.bbox().center()
        places.append(f"{centre.x * layout.dbu:.3f},{centre.y * layout.dbu:.3f} um")
        if len(places) == SHOWN:
            break
    detail = f"{misses} of {total} merged n-wells reach none of {count} tap cells in {top.name}"
    if misses:
        more = f" and {misses - len(places)} more" if misses > len(places) else ""
        fail(f"{detail}: {', '.join(places)}{more}")
    print(f"PASS  n-wells to taps: {detail}")


main()
