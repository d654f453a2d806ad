==================================================
moosomin_svr run T5: route with the aligned straps
==================================================

Tools: ``make top-place top-check`` then ``make top-cts top-groute top-route``
on the RTL of 68a3a88 and the stages of 5536048, with the M6 strap offset of
eb24982, the routed tile's views of run B4, and eight threads on eight pinned
cores. Stage reached: ``make top-finish``, with fill, extraction, the GDS with the
tile's layout in every instance, and the picture ``final_t5.png``.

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

After extraction
================

The finish stage's own report on the extracted block (OpenROAD, not
sign-off; ``t5_final_summary.txt``, ``t5_final_clock.txt``):

============================  ===============
Figure                        T5 final
============================  ===============
setup worst slack, SS         +36.1 ps
hold worst slack, FF          −1.0 ps (TNS −1.1 ps, 2 endpoints)
insertion delay, SS / FF      434.5 / 271.9 ps
block skew, SS / FF           66.1 / 62.0 ps
tile clock pins, SS           231.0 to 246.6 ps
router markers                0
============================  ===============

The two hold misses are scan inputs in the tracker,
``tracker.g_state[5].operand[89]`` and ``tracker.ortho_apply[6]``, at −1.0 and
−0.2 ps. Hold repair at global route kept 10 ps of margin, which the
extracted wires took.

Sign-off timing
===============

``signoff run --only timing`` (signoff 1.6d, eight threads) on T5's
database and GDS, from a scratch copy of the block's configuration that
names T5's build folder, gave ``SIGNOFF FAIL moosomin_svr (not signed off): 7
passed; failed: slack`` (``t5_signoff_timing.txt``). Parasitics, electrical,
corners, clocks, constrained, exceptions and sdc pass. Slack passes 40 of 42
items, with setup +36.1 ps at SS. Hold misses at FF in both modes by 0.96 ps
on the same two tracker scan inputs as the flow's report, 1.1 ps in all. The
tile is timed by its Liberty views, whose setup and hold arcs are optimistic
(``signoff/pending``, row tile_liberty).

Not run
=======

The other sign-off groups (function, logic, layout with IR drop and DRC,
LVS and the project group), flat timing on the routed block and the
gate-level simulations of its netlist were not run on T5. The two hold
misses are for a scripted ECO on the routed database.
