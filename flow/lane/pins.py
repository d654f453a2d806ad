# ============================================================================
# pins.py  Lane tile pin plan on the die edges
# ============================================================================

import os
import sys

import odb

PIN_DEPTH = 0.3

# South to north along both side edges. Each row names an outer (east) bus
# and its inner (west) partner, bit for bit. The matrix feeds the rotation
# just above the samples at the south. The phase terms and the phase settings
# follow at the height of the phase loop and the table, then the reciprocal
# and the means for the field and the share, and the sums to the north.
SIDE_GROUPS = [
    ("coef_out",         "coef_in",          range(0, 108)),
    ("phase_to_outer",   "phase_from_inner", range(0, 11)),
    ("coef_out",         "coef_in",          range(140, 146)),
    ("phase_from_outer", "phase_to_inner",   range(0, 11)),
    ("coef_out",         "coef_in",          range(108, 140)),
    ("sum_in",           "sum_out",          range(0, 118)),
    ("coef_out",         "coef_in",          range(146, 151)),
]
SCAN_CHAINS = 4

NORTH = ["scan_en", "rst_core_n", "clk_core", "word_valid", "word_mark"]
SOUTH = [f"rx_stokes[{bit}]" for bit in range(32)] + [f"dec_data[{bit}]" for bit in range(16)]


def straps(variable):
    # pdngen's offset is the centre of the first strap of a pair
    offset, width, spacing, pitch = (float(word) for word in os.environ[variable].split())
    return offset - width / 2, 2 * width + spacing, pitch


def clear_of_straps(position, core_low, strap, clearance):
    # The pair of straps covers the first band of each pitch.
    offset, band, pitch = strap
    phase = (position - core_low - offset) % pitch
    return band + clearance <= phase <= pitch - clearance


def tracks(block, layer, axis):
    grid = block.findTrackGrid(layer)
    return sorted(grid.getGridY() if axis == "y" else grid.getGridX())


def place(block, name, layer, rect):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"pins: no port {name}")
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *rect)
    pin.setPlacementStatus("FIRM")


def nearest_free(candidates, target, used):
    free = [t for t in candidates if t not in used]
    if not free:
        sys.exit("pins: no free track left")
    best = min(free, key=lambda t: abs(t - target))
    used.add(best)
    return best


def side_pairs():
    pairs = []
    for outer, inner, bits in SIDE_GROUPS:
        pairs += [(f"{outer}[{bit}]", f"{inner}[{bit}]") for bit in bits]
    # Scan pairs go to the middle of their chain's quarter of the height.
    total = len(pairs) + SCAN_CHAINS
    for chain in range(SCAN_CHAINS):
        slot = round((2 * chain + 1) * total / (2 * SCAN_CHAINS))
        pairs.insert(slot, (f"scan_in[{chain}]", f"scan_out[{chain}]"))
    return pairs


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    m4, m5, m6 = (tech.findLayer(name) for name in ("M4", "M5", "M6"))
    depth = round(PIN_DEPTH * dbu)
    m5_straps = straps("LANE_M5_STRAPS")
    m6_straps = straps("LANE_M6_STRAPS")

    # ------------------------------------------------------------------------
    # East and west edges
    # ------------------------------------------------------------------------

    # The inner edge is the tile's west edge, which faces the controller from
    # an upright eastern tile and, mirrored, from a western one.
    # Partners share one y on one layer. Slots alternate M4 and M6 and are
    # spread evenly between 2 um from the south and north edges; an M6 slot
    # moves to the nearest track clear of the M6 supply straps.
    pairs = side_pairs()
    low, high = die.yMin() + 2 * dbu, die.yMax() - 2 * dbu
    step = (high - low) / (len(pairs) - 1)
    m4_tracks = [y for y in tracks(block, m4, "y") if low <= y <= high]
    m6_tracks = [y for y in tracks(block, m6, "y") if low <= y <= high
                 and clear_of_straps(y / dbu, core.yMin() / dbu, m6_straps, 0.15)]
    used = {m4: set(), m6: set()}
    for slot, (outer, inner) in enumerate(pairs):
        layer = m4 if slot % 2 == 0 else m6
        y = nearest_free(m4_tracks if layer is m4 else m6_tracks, low + slot * step, used[layer])
        half = layer.getWidth() // 2
        place(block, inner, layer, (die.xMin(), y - half, die.xMin() + depth, y + half))
        place(block, outer, layer, (die.xMax() - depth, y - half, die.xMax(), y + half))

    # ------------------------------------------------------------------------
    # North and south edges
    # ------------------------------------------------------------------------

    # Both on M5 tracks clear of the M5 straps. The clock is in the middle of
    # the north edge, under the top's clock tap. The south pins are spread
    # over the width, west to east, in the bit order that the pin-order file
    # gives every lane, so an upright tile meets its block pins directly and
    # a mirrored one is reversed in the top's south strip.
    m5_tracks = [x for x in tracks(block, m5, "x")
                 if die.xMin() + 2 * dbu <= x <= die.xMax() - 2 * dbu
                 and clear_of_straps(x / dbu, core.xMin() / dbu, m5_straps, 0.1)]
    half = m5.getWidth() // 2
    used_north, used_south = set(), set()
    middle = (die.xMin() + die.xMax()) // 2
    for index, name in enumerate(NORTH):
        x = nearest_free(m5_tracks, middle + (index - len(NORTH) // 2) * dbu, used_north)
        place(block, name, m5, (x - half, die.yMax() - depth, x + half, die.yMax()))
    step = (m5_tracks[-1] - m5_tracks[0]) / (len(SOUTH) - 1)
    for index, name in enumerate(SOUTH):
        x = nearest_free(m5_tracks, m5_tracks[0] + index * step, used_south)
        place(block, name, m5, (x - half, die.yMin(), x + half, die.yMin() + depth))

    # Every port placed
    loose = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if loose:
        sys.exit(f"pins: ports without a pin: {' '.join(loose)}")

    odb.write_db(database, sys.argv[2])


if __name__ == "__main__":
    main()
