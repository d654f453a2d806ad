=========================================
svr_lane run B1: first clock tree
=========================================

Tools: OpenROAD 26Q2, flow/lane/cts.tcl on build/svr_lane/place.odb of run L9
(sha256 76a1393d...), CORNERS ss ff, 4 threads on cores 4-7. Stage reached:
clock tree and repair, not routed.

Diagnosis
=========

The tree builder put the one clock gate (theta_loop.theta_gate.icg) on a macro
tree of its own and built 101 buffers, four levels deep, for the 890 other
flops, plus 84 dummy loads. report_clock_latency read 135 ps of skew, which
turned out to mix corners: the gated flops' fast-corner latency (104.5 ps)
against the slowest flop at SS (239.8 ps). Per corner, and as sign-off measures
it (midway between early and late arrival of each register), skew was 16 ps
at SS and 13 ps at FF, with 224 ps of insertion delay at SS.

Fix
===

The stage summary now measures insertion delay and skew per corner from each
register's clock pin (flow/lane/reports.tcl), and the tree is built with
-dont_use_dummy_load, since dummy loads are cells with open outputs that serve
no function. -balance_levels is obsolete in this release and was dropped.

Figures (cts_summary, estimated parasitics)
===========================================

======================  =================  ====================
Figure                  B1                 B2 (dummy loads off)
======================  =================  ====================
setup WNS / TNS, SS     -51.4 / -615.7 ps  -51.3 / -632.7 ps
hold worst slack, FF    +9.5 ps            +9.0 ps
hold buffers            974                968
insertion delay, SS     224.1 ps           223.3 ps
register skew, SS / FF  16.0 / 13.0 ps     15.7 / 12.9 ps
cell area               2,150.0 um2        2,141.4 um2
utilization with taps   66.4 %             66.1 %
SLVT share              22.4 %             22.8 %
======================  =================  ====================

Excerpt: b1_cts_latency.txt (report_clock_latency, corners mixed).
