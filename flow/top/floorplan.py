# ============================================================================
# floorplan.py  Top floorplan, tiles, SRAMs, keep-outs and pins
# ============================================================================

import math
import os
import re

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The die is sized from the tile abstract and the controller's cell area:
#   width  = 2 END_MARGIN + LANES tile widths + (LANES - 2) CHANNEL between tiles
#            + 2 CHANNEL beside the controller region + the region's width
#   height = SOUTH_STRIP + tile height + NORTH_STRIP, each rounded up to whole rows
# The controller region takes the larger of two widths. One holds both SRAM columns with their
# halos and the minimum logic column between the pin edges. The other holds the SRAM footprints
# with halos plus the controller's cells at LOGIC_UTIL, over the full tile height.
CHANNEL          = 4.0
END_MARGIN       = 4.0
SOUTH_STRIP      = 5.0
NORTH_STRIP      = 7.0
RAM_HALO         = 2.0
ROW_HALO_Y       = 1.08
LOGIC_UTIL       = 0.45
LOGIC_COLUMN_MIN = 12.0
NORTH_PIN_PITCH  = 0.48
PIN_LENGTH       = 0.5
PIN_LAYER        = "M5"
CORE_MARGIN      = (0.216, 0.27)

# The controller region keeps the width of the RTL freeze, sized then from
# 4,332.7 um2 of cells by the rule above, so that every release has the same
# die and pins. Later releases may fill it up to MAX_REGION_UTIL, and the
# stage stops beyond that.
REGION_WIDTH     = 117.828
MAX_REGION_UTIL  = 0.50

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl("source flow/top/load.tcl")
design.readVerilog(f"{build}/synth.v")
design.link("moosomin_svr")

db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = next(lib.findSite("asap7sc7p5t") for lib in db.getLibs() if lib.findSite("asap7sc7p5t"))
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------

def instances_of(master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


def lane_of(tile):
    net = tile.findITerm("rx_stokes[0]").getNet()
    for bterm in net.getBTerms():
        match = re.fullmatch(r"rx_stokes\[(\d+)\]", bterm.getName())
        if match:
            return int(match.group(1)) // 32
    raise SystemExit(f"tile {tile.getName()} has no rx_stokes port on its bit 0")


tiles = sorted(instances_of("svr_lane"), key=lane_of)
lanes = len(tiles)
history = instances_of("fakeram_256x128")
captures = instances_of("fakeram_256x64")
if lanes % 2 or [lane_of(tile) for tile in tiles] != list(range(lanes)):
    raise SystemExit(f"expected an even number of tiles with lanes 0 to N-1, found {lanes}")
if len(history) != 1 or len(captures) != 2:
    raise SystemExit("expected one fakeram_256x128 and two fakeram_256x64")
history = history[0]

lane_master = tiles[0].getMaster()
tile_width = um(lane_master.getWidth())
tile_height = um(lane_master.getHeight())
ram_width = um(history.getMaster().getWidth())
history_height = um(history.getMaster().getHeight())
capture_height = um(captures[0].getMaster().getHeight())

# Orientation
# The tile carries its inner bus on its own west edge, so the eastern tiles stand R0 and the mirrored
# western tiles face the controller with the same edge. An abstract with the inner bus on its east
# edge stops here rather than moving the mirror to the eastern half.
inner_pin = lane_master.findMTerm("sum_out[0]").getBBox()
if (inner_pin.xMin() + inner_pin.xMax()) / 2 > lane_master.getWidth() / 2:
    raise SystemExit("the tile abstract has its inner bus (sum_out) on its east edge, expected west")
west_orient = "MY"
east_orient = "R0"

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------

controller_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                      for inst in block.getInsts() if inst.getMaster().isCore())
ram_footprint = sum((ram_width + 2 * RAM_HALO) * (um(ram.getMaster().getHeight()) + 2 * RAM_HALO)
                    for ram in [history] + captures)
width_by_area = (controller_area / LOGIC_UTIL + ram_footprint) / tile_height
width_by_rams = 2 * (ram_width + 2 * RAM_HALO) + LOGIC_COLUMN_MIN
region_width = REGION_WIDTH
region_utilization = controller_area / (region_width * tile_height - ram_footprint)
if width_by_rams > region_width or region_utilization > MAX_REGION_UTIL:
    raise SystemExit(f"the controller's cells fill {100 * region_utilization:.1f}% of the released region, "
                     f"over {100 * MAX_REGION_UTIL:.0f}%, or its SRAMs need {width_by_rams:.2f} um")

south = round_up(SOUTH_STRIP, row_height)
north = round_up(NORTH_STRIP, row_height)
tile_y = south
die_height = round_up(south + tile_height + north, row_height)

half = lanes // 2
tile_x = [END_MARGIN + k * (tile_width + CHANNEL) for k in range(half)]
region_x0 = tile_x[-1] + tile_width + CHANNEL
region_x1 = region_x0 + region_width
tile_x += [region_x1 + CHANNEL + k * (tile_width + CHANNEL) for k in range(half)]
die_width = round_up(tile_x[-1] + tile_width + END_MARGIN, site_width)

# The core stays one row inside the die, so the outer rails keep their vias.
margin_x, margin_y = CORE_MARGIN
tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{margin_x} {margin_y} {die_width - margin_x} {die_height - margin_y}}}")
tcl("source $::env(TOP_PLATFORM)/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

for lane, tile in enumerate(tiles):
    orient = west_orient if lane < half else east_orient
    tcl(f"place_macro -macro_name {{{tile.getName()}}} -location {{{tile_x[lane]} {tile_y}}} "
        f"-orientation {orient}")

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The capture pair is mirrored so that its pin edge (the macro's west edge) faces east, and the
# history RAM stays upright with its pins facing west. Both stand centred on the tile band.
band_centre = tile_y + tile_height / 2
capture_x = region_x0 + RAM_HALO
history_x = region_x1 - RAM_HALO - ram_width
stack_height = 2 * capture_height + 2 * ROW_HALO_Y
capture_y = [band_centre + stack_height / 2 - capture_height, band_centre - stack_height / 2]
for ram, y in zip(captures, capture_y):
    tcl(f"place_macro -macro_name {{{ram.getName()}}} -location {{{capture_x} {y}}} -orientation MY")
tcl(f"place_macro -macro_name {{{history.getName()}}} "
    f"-location {{{history_x} {band_centre - history_height / 2}}} -orientation R0")

for inst in tiles + captures + [history]:
    inst.setPlacementStatus("FIRM")

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------

# Rows stop a channel's width beside every macro and ROW_HALO_Y above and below it, so no row
# reaches into a keep-out.
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {CHANNEL} -halo_width_y {ROW_HALO_Y}")


def keep_out(x0, y0, x1, y1):
    odb.dbBlockage_create(block, to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))


# Channels between neighbouring tiles and beside the controller region, from the placed boxes
boxes = [tile.getBBox() for tile in tiles]
for lane in range(lanes - 1):
    left, right = boxes[lane], boxes[lane + 1]
    bottom, top = um(left.yMin()), um(left.yMax())
    if lane == half - 1:
        keep_out(um(left.xMax()), bottom, um(left.xMax()) + CHANNEL, top)
        keep_out(um(right.xMin()) - CHANNEL, bottom, um(right.xMin()), top)
    else:
        keep_out(um(left.xMax()), bottom, um(right.xMin()), top)

for ram in captures + [history]:
    box = ram.getBBox()
    keep_out(um(box.xMin()) - RAM_HALO, um(box.yMin()) - ROW_HALO_Y,
             um(box.xMax()) + RAM_HALO, um(box.yMax()) + ROW_HALO_Y)

# ----------------------------------------------------------------------------
# Pins from the pin-order file
# ----------------------------------------------------------------------------

groups = {}
with open(os.environ["TOP_PINS"]) as handle:
    for line in handle:
        if line.strip() and not line.startswith("#"):
            edge, group, pin = line.split()
            groups.setdefault((edge, group), []).append(pin)

layer = db.getTech().findLayer(PIN_LAYER)
track_xs = block.findTrackGrid(layer).getGridX()
track_offset = um(track_xs[0])
track_pitch = um(track_xs[1] - track_xs[0])
pin_half_width = um(layer.getWidth()) / 2


def on_track(x):
    return track_offset + round((x - track_offset) / track_pitch) * track_pitch


def place_row(names, xs, edge):
    for name, x in zip(names, xs):
        bterm = block.findBTerm(name)
        if bterm is None:
            raise SystemExit(f"pin-order file names {name}, which the netlist lacks")
        y0, y1 = (0, PIN_LENGTH) if edge == "south" else (die_height - PIN_LENGTH, die_height)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, to_dbu(x - pin_half_width), to_dbu(y0), to_dbu(x + pin_half_width), to_dbu(y1))
        pin.setPlacementStatus("FIRM")


# Every lane group keeps the file's bit order under its tile. A mirrored tile's own south pins run
# the other way, so the western lanes' nets cross over in the south strip.
lane_pins = max(len(names) for (edge, group), names in groups.items() if group.startswith("lane"))
lane_pitch = max(track_pitch, math.floor(0.9 * tile_width / lane_pins / track_pitch) * track_pitch)
for (edge, group), names in groups.items():
    pitch = lane_pitch
    if group.startswith("lane"):
        lane = int(group[4:])
        centre = tile_x[lane] + tile_width / 2
        first = centre - pitch * (len(names) - 1) / 2
    elif group == "centre":
        first = (region_x0 + region_x1) / 2 - pitch * (len(names) - 1) / 2
    else:
        # The north pins are centred on clk_core, which stands over the logic column.
        pitch = NORTH_PIN_PITCH
        column_centre = (capture_x + ram_width + history_x) / 2
        first = column_centre - pitch * names.index("clk_core")
    place_row(names, [on_track(first + i * pitch) for i in range(len(names))], edge)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise SystemExit(f"ports missing from the pin-order file: {' '.join(unplaced[:10])}")

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

with open(f"{build}/reports/floorplan.txt", "w") as report:
    report.write(f"tile                {tile_width:9.3f} x {tile_height:.3f} um, west {west_orient}, "
                 f"east {east_orient}\n")
    report.write(f"controller cells    {controller_area:9.1f} um2\n")
    report.write(f"region by area      {width_by_area:9.2f} um\n")
    report.write(f"region by SRAMs     {width_by_rams:9.2f} um\n")
    report.write(f"region              {region_width:9.3f} um at x {region_x0:.3f}\n")
    report.write(f"region utilization  {100 * region_utilization:9.1f} %\n")
    die = block.getDieArea()
    report.write(f"die                 {um(die.xMax()):9.3f} x {um(die.yMax()):.3f} um\n")
    report.write(f"lane pin pitch      {lane_pitch:9.3f} um\n")

design.writeDb(f"{build}/outline.odb")
