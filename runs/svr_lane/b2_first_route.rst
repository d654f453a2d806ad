=========================================
svr_lane run B2: first route and sign-off
=========================================

Tools: OpenROAD 26Q2 (cts.tcl, route.tcl, finish.tcl), KLayout 0.30.8
(stream_gds.py, final_image.py), signoff 1.6d with
-D lane_build=/var/cache/moosomin-lane-back/dev/r2. Start: place.odb of L9.
Stage reached: GDS and full sign-off.

Figures
=======

=====================  ===========  ============  =========================
Figure                 CTS          global route  final (extracted)
=====================  ===========  ============  =========================
setup WNS, SS          -51.3 ps     -93.7 ps      -54.0 ps (signoff -54.04)
setup TNS, SS          -632.7 ps    -1,252.7 ps   -646.2 ps
hold worst slack, FF   +9.0 ps      +10.4 ps      +6.6 ps (signoff +7.8)
global route overflow               0
router markers                                    0 (DRT, 5 iterations)
insertion delay, SS    223.3 ps     228.6 ps      193.8 ps (signoff 188.5)
register skew, SS      15.7 ps      16.9 ps       9.8 ps (signoff 10.2)
cell area              2,141.4 um2  2,145.3 um2   2,145.3 um2
utilization with taps  66.1 %       66.2 %        66.2 %
SLVT share             22.8 %       23.2 %        23.2 %
static IR drop                                    0.23 % (1.63 mV)
=====================  ===========  ============  =========================

Global route congestion: M2 37.2 %, M3 49.8 %, M4 5.4 %, M5 12.8 %, M6 0.6 %,
no overflow (b2_congestion.txt). Routed tile: b2_final.png.

Diagnosis
=========

Sign-off (b2_signoff.txt) failed structure, slack, faults and record and
passed the rest, drc and lvs included (0 markers beyond the stock ones).

* structure: phase_from_outer[8] and [9] are read by nothing. The angle update
  takes its quadrant from the inner neighbour's term or from its own phase, and
  uses only the low byte and the valid bit of the outer term.
* slack, setup/func/SS -54.0 ps: 16 endpoints, all in the angle update, from
  phase_from_inner[10] through 44 cells to derotation.address,
  derotation.theta_high and theta_loop.theta (b2_final_setup_ends.txt). At
  placement the same path read -34 ps; propagated clocks cost about 17 ps (the
  budget counts from the reference register's late arrival, the capture flops
  sit on the gated branch, early), and the routed wires the rest.
* slack, output_setup/func/SS -3.3 ps: coef_out[90] and five more side
  outputs. Global routing read these at -1.0 ps and repair stopped at zero, the
  extracted wires were up to 3.4 ps slower.
* faults, moved_side_pin: the clean run of flow/checks/lane_targets.py fails on
  the L9 placement, which predates the new pin sides and scan direction.
* record: runs/signoff.csv has no row for svr_lane.

The first finish run stopped at DPL-0050 (no filler for LVTN): fill now comes
in all three Vt. The first route run was lost to an edit of route.tcl while it
ran, since OpenROAD reads its script as it goes; dev runs use a copy since.

Fixes
=====

[[allow]] unread_input for phase_from_outer[8] and [9] with that reason, and
setup repair at global route with 10 ps of margin (route.tcl).
