==============================================================
moosomin_svr run T6: hold ECO on T5, and the sign-off command
==============================================================

Tools: ``make top-eco`` on run T5's routed database (flow/top/eco.tcl of
9818315, eight threads on seven pinned cores), then ``make top-finish`` with
the finish stage of 9818315 (``-o eco.odb``, so that the later change of
eco.tcl in 5a94cf0, which only adds the path for an ECO that touches
nothing, did not start the ECO again). T6 keeps T5's power grid, with M8
and M9 straps of 1.6 um at 20 and 10 um pitches.

Hold ECO
========

The routed database was extracted in a session of its own and timed at SS
and FF (``t6_eco.txt``). Before the repair: setup +36.1 ps at SS, hold
−1.0 ps at FF. ``repair_timing -hold -hold_margin 5`` found 30 endpoints
under the margin and inserted 29 buffers (the controller went from 40,958
to 40,987 cells); the legalizer moved 36 neighbours by at most 0.5 um. The
wires of the 107 nets on new or moved cells were removed and routed again.
The detailed router nonetheless passed over the whole block: 288, 262, 264
and then 0 markers after four passes, in 50 min 52 s.

After extraction (the finish stage's report, not sign-off;
``t6_final_summary.txt``, ``t6_final_clock.txt``, ``t6_final_hold_ends.txt``):

============================  ===============  ===============
Figure                        T5               T6
============================  ===============  ===============
setup worst slack, SS         +36.1 ps         +35.8 ps
hold worst slack, FF          −1.0 ps          +4.9 ps
insertion delay, SS / FF      434.5 / 271.9    435.1 / 271.9 ps
block skew, SS / FF           66.1 / 62.0 ps   66.7 / 61.8 ps
router markers                0                0
============================  ===============  ===============

Sign-off
========

``signoff run`` with every group but ir, faults and record, on T6's
database and GDS (``t6_signoff.txt``, signoff 1.6d, seven jobs, 40 min):
``SIGNOFF PARTIAL moosomin_svr (not signed off): 27 passed; open: lvs``.
Slack passes 42 of 42 items (setup +35.8 ps at SS, hold +4.0 ps). Bench,
coverage, mutants (28 of 30 and 18 of 20 as before), gatesim (24 of 24),
equivalence, RTL match, crossings, DRC on 185 of 923 windows, routing,
power (156.7 mW at TT) and the timing group pass. The lvs group passes
wires, cells, devices, ports, shorts and opens; its wells item lists the
tiles' n-wells with no tap, and stands open as a limit of the tool
(``signoff/pending``): the project's ``make check-wells`` finds a tap for
each of the GDS's 3,528 merged n-wells. ir was left out: with this grid it
reads 2.17 % on VDD against 2.0 % (``t5_ir_trials.txt``), which run T7's
grid corrects.

The four-state reset simulation and the scan shift simulation of T6's
netlist passed (``make -C tests/gate reset-sim-top scan-sim-top``; all 11
chains flushed). The picture is ``final_t6.png``.
