==================================================
moosomin_svr run T5: route with the aligned straps
==================================================

Tools: ``make top-place top-check`` then ``make top-cts top-groute top-route``
on the RTL of 68a3a88 and the stages of 5536048, with the M6 strap offset of
eb24982, the routed tile's views of run B4, and eight threads on eight pinned
cores. Stage reached: detailed routing, with the finish stage started in the
last minutes of the run.

Figures
=======

Placement and the floorplan check equal T3's (+22.0 ps, 8 of 8) and the
clock tree T4's (``t4_cts_summary.txt``). At global route, on estimated
parasitics (``t5_global_route_summary.txt``):

============================  ===============  ===============
Figure                        T4               T5
============================  ===============  ===============
setup worst slack, SS         +10.3 ps         +8.9 ps
hold worst slack, FF          +10.1 ps         +10.1 ps
insertion delay, SS / FF      466 / 283 ps     466 / 285 ps
block skew, SS / FF           67 / 45 ps       67 / 47 ps
overflow                      0                0
router markers                60 (ended at     0 after
                              iteration 39)    iteration 4
detailed route time           over 2 h 20 min  44 min 53 s
============================  ===============  ===============

The router left 5,890 markers after its first pass, 538, 135 and 4 after the
next three, and none after the fifth (``t5_route_progress.txt``), against 60
that never cleared in T4. The antenna check found no violation, since the
kit's technology LEF has no antenna rules. T5 ran on eight threads and T4 on
four, so the times are not directly comparable.

Not run
=======

Extraction, the GDS, the block's IR drop, flat timing on the routed block,
the gate-level simulations of its netlist and its sign-off were not run in
this run. Its routed database has no picture in this record.
