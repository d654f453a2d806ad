=================================================
svr_lane run B3: make lane-finish and sign-off
=================================================

Tools: ``make -o build/svr_lane/place.odb lane-finish LANE_CPUS=4-7`` (place.odb
of L9 held, since pins.py and scan_stitch.py had changed since), then
``signoff run signoff/svr_lane.toml --out build/signoff/svr_lane -j 4``
(signoff 1.6d). Changes from B2: 10 ps of setup margin at global route, the
[[allow]] for the two unread inputs. Stage reached: GDS, views and full
sign-off. The working tree's svr_lane_theta.sv had been changed at 04:08, just
before the sign-off run, and rtl still passed against it (18 of 3,451 points on
random cycles).

Figures
=======

=========================  ===========  ============  =================  ==============================
Figure                     CTS          global route  final (extracted)  sign-off
=========================  ===========  ============  =================  ==============================
setup WNS, SS              -51.3 ps     -93.7 ps      -52.8 ps           -52.7 ps
setup TNS, SS              -632.7 ps    -1,251.7 ps   -634.0 ps          -631.9 ps (16 endpoints)
side outputs, worst setup                             +6.6 ps            met
hold worst slack, FF       +9.0 ps      +10.2 ps      +6.6 ps            +8.0 ps
global route overflow                   0
router / DRC markers                                  0                  0 routing, 0 drc (8,055 stock)
insertion delay, SS        223.3 ps     228.7 ps      194.3 ps           188.8 ps
register skew, SS          15.7 ps      17.0 ps       10.2 ps            10.4 ps
cell area                  2,141.4 um2  2,149.7 um2   2,149.7 um2        2,149.7 um2
utilization with taps      66.1 %       66.4 %        66.4 %             66.4 %
SLVT share                 22.8 %       23.9 %        23.9 %
static IR drop                                                           0.24 % (1.65 mV)
power                                                                    7.55 mW
=========================  ===========  ============  =================  ==============================

Global route congestion is that of B2 to within a cell (b3_congestion.txt).
The routed tile is b3_final.png.

Sign-off
========

``SIGNOFF FAIL svr_lane (not signed off): 25 passed; failed: slack, faults,
record`` (b3_signoff.txt, b3_signoff_figures.txt).

* slack, setup/func/SS -52.7 ps, 16 of 1,817 endpoints, 0.632 ns in all: the
  angle update from phase_from_inner[10] (b3_signoff_worst_setup.txt). All 16
  capture flops hang on the clock gate's branch, 172.7 ps early-derated against
  202.4 ps late-derated at the reference register (sum_out[45]). The paths that
  these flops launch have 15 to 34 ps of slack (derotation.address to
  derotation.product_*), so delaying their clock cannot recover 53 ps: the miss
  needs the restructured update.
* faults, moved_side_pin: the clean run of lane_targets.py fails "pin sides" and
  "scan chains" on the L9 placement, which predates the pin plan with the inner
  edge on the west. A rebuild from synthesis clears it.
* record: runs/signoff.csv has no row for svr_lane.

The side outputs now pass with 6.6 ps to spare, and hold at FF with 8.0 ps.
