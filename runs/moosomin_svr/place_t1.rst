=====================================
moosomin_svr: first placed top
=====================================

The top was synthesized with the controller flat and the tiles and SRAMs as
black boxes, floorplanned from the tile abstract of lane-views, given its power
grid to M9, placed timing-driven with the tile's SS Liberty, scan-stitched and
detail-placed (``make top-place``). Timing is at SS in functional mode with
placement parasitics and ideal clocks, so it is an estimate. The SRAM figures
rest on a typical-only model with a 10% derate.

Results
=======

The figures of the run are listed below.

==========================  ==========================================
Item                        Result
==========================  ==========================================
controller at synthesis     32,555 cells (1,548 buffers, 2 ties), 3,998 um2
tile abstract               31.968 x 112.320 um
controller region           112.32 um wide, sized by cell area at 45%
die                         695.844 x 124.470 um
cells after placement       37,305 standard cells, taps aside
SLVT share                  16.1 %
setup WNS / TNS, SS         -89.1 ps / -7,145 ps, 301 endpoints
hold WNS, SS, ideal clocks  -5.9 ps (scan input to first chain flop)
scan chains                 8 and 9 with 1,094 flops each, 10 with 68
==========================  ==========================================

Every failing setup endpoint is in the tracker (steer_product, g_state,
means, steering, frame multiplier), on single-cycle multiplies and shifts::

    Startpoint: tracker.frame.multiply_a[8]$_DFF_P_
    Endpoint: tracker.frame.partial_low[23]$_DFF_P_
            -89.1   slack (VIOLATED)

ABC's area script replaced the speed script after one comparison on the same
RTL and tile views: WNS -315 ps and TNS -90.1 ns with the speed script against
-105 ps and -8.9 ns with the area script, with 6,000 fewer placed cells.

Checks
======

``signoff run --early`` on the placed database passed lock, placement (taps),
constrained, exceptions and sdc (SIGNOFF PARTIAL). A separate run with
``--only crossings,structure,macros,grid`` on the same database passed.

The floorplan check fails one item, orientation::

    FAIL  orientation  ... wrong: ['lane 0 R0', ... 'lane 15 MY']

The tile's abstract carries its inner bus on its east edge, so the floorplan
places the western tiles R0 and the eastern tiles MY to keep every inner edge
towards the controller. The specification mirrors the western half, which
needs the inner bus on the tile's west edge. The check was also seen to fail
on a copy with two south pins of lane 8 swapped (``wrong in lanes [8]``).

Not run
=======

Clock tree, hold repair, routing, IR drop and the full sign-off were not run.
