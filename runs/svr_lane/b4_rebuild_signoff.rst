==================================================
svr_lane run B4: rebuild on the new angle update
==================================================

Tools: ``make lane-finish LANE_CPUS=0-3`` from synthesis, then ``make
lane-views`` and ``signoff run signoff/svr_lane.toml --out build/signoff/svr_lane
-j 4`` (signoff 1.6d, twice: without and with signoff/pending). The rebuild
takes in the restructured svr_lane_theta.sv (committed since as 09b37fe) and the
committed pin plan with the inner edge on the west. The back-end scripts are
those of B3. Stage reached: GDS, views and full sign-off.

Figures
=======

========================  ================  ==============  ==============  =================  ==============================
Figure                    placed            CTS             global route    final (extracted)  sign-off
========================  ================  ==============  ==============  =================  ==============================
setup WNS, SS             0.0 ps            -5.4 ps         -8.2 ps         +7.9 ps            +7.9 ps
setup TNS, SS             0.0 ps            -33.8 ps        -19.0 ps        0.0 ps             0
hold worst slack, FF      -21.7 ps (ideal)  +9.7 ps         +10.0 ps        +6.0 ps            +7.3 ps
global route overflow                                       0
router / DRC markers                                                        0                  0 routing, 0 drc (8,095 stock)
insertion delay, SS                         225.0 ps        234.6 ps        200.9 ps           195.6 ps
register skew, SS / FF                      13.6 / 10.8 ps  15.7 / 12.8 ps  10.7 / 7.7 ps      10.7 ps
clock slew                                                                                     16.2 ps
cells (taps, fill aside)  16,396            17,520          17,623          17,623             17,623 placed
cell area                 2,046.1 um2       2,112.9 um2     2,128.7 um2     2,128.7 um2        2,128.7 um2
utilization with taps     61.7 %            64.6 %          65.1 %          65.1 %             65.1 %
SLVT share                23.2 %            22.4 %          24.5 %          24.5 %
static IR drop                                                                                 0.24 % (1.67 mV)
power                                                                                          7.74 mW
========================  ================  ==============  ==============  =================  ==============================

Synthesis gave 15,367 cells with 27.5 % SLVT; the resizer's hold buffers (986
after the tree, 23 at global route, in RVT) and the LVT clock tree bring the
share to 24.5 %. Global route congestion: M2 37.7 %, M3 46.5 %, M4 6.8 %,
M5 10.7 %, M6 0.7 %, no overflow (b4_congestion.txt). The detailed router took
five passes, 1,957, 217, 131, 8 and 0 markers. Routed tile: b4_final.png.

Diagnosis
=========

The angle update, which missed by 52.7 ps in B3, now has 21 to 22 ps to spare
(derotation.address[5], derotation.theta_high[9]). The worst setup endpoints are
the side outputs at +7.9 ps (phase_to_inner[2], coef_out[143];
b4_final_worst_setup_path.txt), which keep the 10 ps margin of the
global-route repair less the extraction's difference. The worst hold endpoints
are the flops behind sum_in at +6.0 ps in the flow and +7.3 ps at sign-off
(b4_final_hold_ends.txt), against the side inputs' -20 ps budget.

Sign-off
========

Without a pending list: ``SIGNOFF FAIL svr_lane (not signed off): 27 passed;
failed: record``. faults passes again, since the placement now has the committed
pin plan. record fails only because runs/signoff.csv has no row. The figures then
rested on a svr_lane_theta.sv that was not yet committed, so the row stood in
signoff/pending
(b4_signoff_without_pending.txt). With it, the run ends ``SIGNOFF OPEN svr_lane
(not signed off): 27 passed; open: record`` (b4_signoff.txt,
b4_signoff_figures.txt, b4_signoff_worst_setup.txt, b4_signoff_worst_hold.txt).

Recorded run
============

Once the angle update was committed (09b37fe) with the back-end scripts
(67811be), ``signoff run signoff/svr_lane.toml --record --out
build/signoff/svr_lane -j 4`` on the same build gave ``SIGNOFF PASS svr_lane:
27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
record`` and wrote the tile's row of runs/signoff.csv (b4_signoff_pass.txt).
Mutants caught 29 of 30, with one survivor in the angle update's own step
(mutant 28), above the bar of 85 %.
