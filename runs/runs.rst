===============
Run Table
===============

Every run below is listed with the stage that it reached. Timing is setup at
SS and hold at FF, with estimated parasitics and ideal clocks up to placement
and with extracted parasitics and the built clock tree after routing, from
the run's own reports or, where named, from sign-off. Runs L1 to L8 of the
tile are described in ``svr_lane/runs.rst``, and the records of the deciding
runs are beside this table.

=====  ============  ==============  ========  =========  =========  ========  ===========  ===========  ==========================
Run    Level         Stage reached   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC count    Area (um²)   Record
=====  ============  ==============  ========  =========  =========  ========  ===========  ===========  ==========================
L9     svr_lane      placement       −34.0     −364       −20.9      n/a       n/a          2,071 cells  ``svr_lane/place_l9.rst``
T1     moosomin_svr  placement       −89.1     −7,145     −5.9       n/a       n/a          4,570 cells  ``moosomin_svr/place_t1.rst``
L10    svr_lane      placement       −46.1     −487       −20.3      n/a       n/a          n/a          ``svr_lane/l10_*.txt``
T2     moosomin_svr  placement       −73.9     −4,210     −4.1       n/a       n/a          4,421 cells  ``moosomin_svr/t2_*.txt``
B1     svr_lane      clock tree      −51.4     −616       +9.5       n/a       n/a          2,150.0      ``svr_lane/b1_clock_tree.rst``
B2     svr_lane      GDS, sign-off   −54.0     −646       +7.8       0         0            2,145.3      ``svr_lane/b2_first_route.rst``
B3     svr_lane      GDS, sign-off   −52.7     −632       +8.0       0         0            2,149.7      ``svr_lane/b3_make_signoff.rst``
B4     svr_lane      GDS, sign-off   +7.9      0          +7.3       0         0            2,128.7      ``svr_lane/b4_rebuild_signoff.rst``
T3     moosomin_svr  placement       +22.0     0          −6.2       n/a       n/a          4,699.0      ``moosomin_svr/place_t3.rst``
T4     moosomin_svr  global route    +10.3     0          +10.1      0         60 (router)  4,944.8      ``moosomin_svr/back_end_t4.rst``
T5     moosomin_svr  GDS             +36.1     0          −1.0       0         0 (router)   4,945.7      ``moosomin_svr/route_t5.rst``
T6     moosomin_svr  GDS, sign-off   +35.8     0          +4.9       0         0 (router)   4,947.8      ``moosomin_svr/eco_t6.rst``
T7     moosomin_svr  GDS, sign-off   +35.8     0          +5.0       0         0 (router)   4,948.2      ``moosomin_svr/signoff_t7.rst``
T8     moosomin_svr  GDS, sign-off   +31.6     0          +5.0       0         0 (router)   4,945.7      ``moosomin_svr/clock_t8.rst``
B5     svr_lane      GDS, sign-off   +7.9      0          +7.3       0         0            2,128.7      ``moosomin_svr/make_signoff_t9.rst``
T9     moosomin_svr  ECO (stopped)   +33.1     0          −8.6       0         0 (router)   4,981.2      ``moosomin_svr/make_signoff_t9.rst``
B6     svr_lane      GDS, sign-off   +7.9      0          +7.3       0         0            2,128.7      ``moosomin_svr/make_signoff_t10.rst``
T10    moosomin_svr  GDS, sign-off   +24.0     0          +4.6       0         0 (router)   4,991.1      ``moosomin_svr/make_signoff_t10.rst``
E1     ECO on T10    die check       +23.6     0          −11.5      n/a       1 (die)      4,992.4      ``moosomin_svr/eco1_trial_e1.rst``
B7     svr_lane      GDS, sign-off   +7.9      0          +7.3       0         0            2,128.7      ``moosomin_svr/make_signoff_t11.rst``
T11    moosomin_svr  GDS, sign-off   +24.0     0          +4.6       0         0 (router)   4,991.1      ``moosomin_svr/make_signoff_t11.rst``
E2     ECO on T11    GDS, sign-off   +23.6     0          +2.0       none      0 (router)   4,992.4      ``moosomin_svr/eco1_e2.rst``
P1     svr_lane      clock tree      −2.9      −6.8       +9.7       n/a       n/a          2,130.6      ``moosomin_svr/power_trials_r12.rst``
P2     svr_lane      global route    −13.7     n/a        −19.7      0         n/a          2,123.8      ``moosomin_svr/power_trials_r12.rst``
P3     svr_lane      GDS             +6.9      0          +6.8       0         0            2,145.5      ``moosomin_svr/power_trials_r12.rst``
P4     svr_lane      global route    −16.3     −1,105     +10.2      0         n/a          2,128.7      ``moosomin_svr/power_trials_r12.rst``
P5     svr_lane      GDS             +7.3      0          +7.9       0         0            2,145.5      ``moosomin_svr/power_trials_r12.rst``
P6     svr_lane      GDS             +8.4      0          +8.1       0         0            2,143.0      ``moosomin_svr/power_trials_r12.rst``
C1     moosomin_svr  clock tree      +10.5     0          +10.0      n/a       n/a          4,914.9      ``moosomin_svr/power_trials_r12.rst``
C3     moosomin_svr  clock tree      +5.4      0          +10.0      n/a       n/a          4,923.3      ``moosomin_svr/power_trials_r12.rst``
C4     moosomin_svr  global route    +10.0     0          +9.9       0         n/a          4,997.6      ``moosomin_svr/power_trials_r12.rst``
B8     svr_lane      GDS, sign-off   +8.5      0          +9.2       0         0            2,143.0      ``moosomin_svr/make_signoff_t15.rst``
T12    moosomin_svr  global route    −83.7     −7,595     +10.0      0         n/a          4,987.0      ``moosomin_svr/make_signoff_t15.rst``
T13    moosomin_svr  global route    −18.7     −18.7      +10.0      0         n/a          5,009.4      ``moosomin_svr/make_signoff_t15.rst``
T14    moosomin_svr  hold ECO        +26.4     0          −0.0       0         0 (router)   n/a          ``moosomin_svr/make_signoff_t15.rst``
T15    moosomin_svr  GDS, sign-off   +26.4     0          +3.7       0         0 (router)   5,018.1      ``moosomin_svr/make_signoff_t15.rst``
B9     svr_lane      GDS, sign-off   +1.2      0          +5.0       0         0            2,153.4      ``moosomin_svr/make_signoff_t18.rst``
T16    moosomin_svr  global route    n/a       n/a        n/a        n/a       n/a          n/a          ``moosomin_svr/make_signoff_t18.rst``
T17    moosomin_svr  hold ECO        +13.9     0          −24.0      0         39 (window)  4,969.3      ``moosomin_svr/make_signoff_t18.rst``
T18    moosomin_svr  hold ECO        +13.9     0          −24.0      0         1 (window)   4,969.3      ``moosomin_svr/make_signoff_t18.rst``
T19    moosomin_svr  GDS, sign-off   +7.8      0          +5.3       0         0 (window)   4,984.5      ``moosomin_svr/make_signoff_t20.rst``
T20    moosomin_svr  GDS             +28.0     0          +5.6       0         0 (window)   5,008.5      ``moosomin_svr/make_signoff_t20.rst``
B10    svr_lane      GDS, sign-off   +1.2      0          +5.0       0         0            2,153.4      ``moosomin_svr/make_signoff_t21.rst``
T21    moosomin_svr  GDS, sign-off   +28.5     0          +5.1       0         0 (window)   5,009.3      ``moosomin_svr/make_signoff_t21.rst``
B11    svr_lane      GDS, sign-off   +1.2      0          +5.0       0         0            2,153.4      ``moosomin_svr/make_signoff_t22.rst``
T22    moosomin_svr  GDS, sign-off   +21.1     0          +5.1       0         0 (window)   5,053.5      ``moosomin_svr/make_signoff_t22.rst``
=====  ============  ==============  ========  =========  =========  ========  ===========  ===========  ==========================

L10 and T2 follow the change of the tile's inner edge to its west side. L10
has the same netlist as L9, so its 12 ps loss comes from the new placement.
T2's netlist also carries the register-bridge change of S7, so it is not
directly comparable with T1. B1 to B3 run the tile's back end on the
netlist of L9 and B4 on the restructured angle update. T3 places the block
with the restructured tracker and timing repair, and T4 builds its clock
tree and routes it, with estimated parasitics up to global route. T4's
router count is from detailed routing ended at iteration 39. T5 routes the
block again with the M6 straps lined up with the tiles' own, to GDS; its
timing is the finish stage's report after extraction, not sign-off. T6
is T5 after the scripted hold ECO on its routed database, and T7 rebuilds
the block from the power grid on with wider M8 and M9 straps, with the same
ECO; both ran the sign-off command (their records give its figures). T8
builds the clock tree and everything after it again on T7's placement,
with the trunk's wiring rule, one last buffer per tile pin and the clock
gates sized before the tree. B5 and T9 are one ``make signoff`` run from
a clean checkout: the tile with R taps and generated views, and the block
with the new trunk and the tiles' input limits. T9's timing is the ECO's
pass-0 extraction of the routed block, and its area the controller's cell
area at global route; it stopped in the ECO, and its hold at SS was
−25.6 ps. B6 and T10 are the next clean ``make signoff`` run, with the ECO
check judging new router markers by class; their timing is from sign-off,
and T10's area is the controller's cell area of sign-off. E1 and E2 are release 1.1's ECO on
the routed block: E1 a trial of its scripts by hand on T10, which the
whole-die router check stopped on one short, and E2 the ECO stage of the
``make signoff`` run that also built B7 and T11, whose netlists are byte for
byte B6's and T10's. E1's timing is that of its scripts before the fix of
its scan hop, and its DRC count is the new marker between two nets; E2's
timing is the stage's own report after extraction, its overflow that of
the incremental global route, which reported none, and its DRC count the
window router's. P1 to P6 and C1 to C4 are the
power trials of release 1.2 on the tile and the block, with the flow's own
reports: P3's timing is the finish stage's after extraction, P2's and P4's
that of global route, and the others' that of the tree stage; C2 built the
same tree as C1 and is left out. B8 and T12 to T15 are the ``make
signoff`` run of release 1.2: B8's timing is from sign-off, T12's and T13's
from global route (both were stopped), and T14's from its hold ECO's third
pass after extraction (hold −0.006 ps at FF on one SRAM pin), and T15's
from sign-off, which failed (``make_signoff_t15.rst``), with the
controller's cell area where the stage reported it. B9 and T16 to T18 are
release 1.2's second ``make signoff`` run: B9's timing is from sign-off;
T16 was stopped in global route when the tile's first sign-off failed;
T17 and T18 share one placement, tree and route, and their timing is the
hold ECO's pass 0 after extraction, their DRC count the window router's
markers when the ECO ended (T17's router was killed for memory in round
1, T18 stopped after round 3), and their area the controller's cell area
at global route (``make_signoff_t18.rst``). T19 is T18's routed block
carried through a new hold ECO, to GDS and sign-off, in a fifth invocation
of that run; its timing and area are from sign-off, which failed
(``make_signoff_t20.rst``). T20 builds the tree, routes and hold ECO again
on T17's placement with six controller delay buffers. Its ECO stopped
after round 5 on one short, and was finished by hand with the ECO's next
rule (rounds 6 and 7); its timing, DRC count and area are the finish
stage's on that database. B10 and T21 are release 1.2's third ``make signoff``,
one uninterrupted invocation from a clean checkout of 6f43778: B10's
netlist is byte for byte B9's, and T21 is built from the synthesis on,
with the grid fix for the SRAM rows; both timings are from sign-off
(``make_signoff_t21.rst``). B11 and T22 carry the controller's
corrections of ee4cebb and the tile ECO's hold floor of 5143378; their
timings are from sign-off (``make_signoff_t22.rst``). The areas are standard-cell
areas in um², where a run's report gives them. Up to T2 the tile's die
was 31.968 x 112.320 um and the block's 695.844 x 124.470 um. From B2 and T3
on, the tile's die is 31.968 x 113.400 um and the block's 701.352 x 125.550 um.
