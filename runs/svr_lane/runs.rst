==========================================
svr_lane placement runs
==========================================

Every run below went from synthesis (or the named stage) through detailed
placement with ``make lane-place``. Timing is at SS with estimated
parasitics and ideal clocks, setup with 30 ps and hold with 8 ps of
uncertainty and 5% derates. Hold is at FF and is not repaired before the
clock tree. No run was routed, so there is no overflow or DRC figure.

========  ============================  ===========  =========  =========  =========  =========  ======
Run       Change                        Synth cells  WNS (ps)   TNS (ps)   Hold (ps)  Area um2   Util %
========  ============================  ===========  =========  =========  =========  =========  ======
L1        first RTL, ABC speed script   16,100       -281.6     -38,866    -20.3      2,452.3    70.8
L2        second RTL, ABC speed script  18,037       -204.7     -14,321    -20.3      2,454.4    64.9
L3        second RTL, ABC area script   14,619       -78.3      -1,448     -20.3      2,075.1    65.4
L4        side budget 170/830, SDFH     15,092       -57.1      -590       -20.3      2,055.2    63.2
          sizable, TNS repair 100%
L5        RTL update                    14,867       -61.4      -658       -20.4      2,008.5    62.4
L6        pin order, strap clearance    15,316       -60.3      -687       -20.3      2,073.9    63.2
L7        RVT scan flops barred         15,316       -66.2      -833       -20.3      2,060.0    62.7
L8        scan_en false path (flow)     15,316       stopped at check_setup after global placement
L9        scan_en multicycle 10 (flow)  15,316       -34.0      -364       -20.9      2,071.3    63.1
========  ============================  ===========  =========  =========  =========  =========  ======

Trials from L6's placement that were not kept: two rounds of repair_timing
with 15 ps of margin gave -59.8 ps, a placement density of 0.75 in place of
0.65 gave -68.6 ps. L5 was run twice in separate build folders and gave the
same figures to the last digit.
