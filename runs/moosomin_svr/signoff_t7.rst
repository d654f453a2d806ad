=====================================================================
moosomin_svr run T7: wider M8 and M9, rebuilt, hold ECO and sign-off
=====================================================================

Tools: ``make top-finish TOP_CPUS=7-13 THREADS=8`` in the default build
folder (``build/moosomin_svr``) at commit 5a94cf0: the RTL of 68a3a88, the
routed tile's views of run B4, the power grid of 60ded03 (M8 and M9 straps
of 1.8 um at a 6 um pitch for each supply), the hold ECO stage of 9818315
and 5a94cf0. Synthesis and the floorplan were reused from their stamps; the
grid and every later stage ran again. Eight threads on seven pinned cores.

Placement to global route
=========================

Placement, the clock tree and global route reproduced T5's reports to the
last digit (``t7_global_route_summary.txt``: setup +8.9 ps at SS, hold
+10.1 ps at FF, 0 overflow; ``t7_congestion.txt``: 11.3 % of the routing
resources used, at most 19.5 % on M2). M8 and M9 carry no signal, so the
change of the grid reaches the signal wires only through the vias on the M7
straps.

Detailed route and hold ECO
===========================

The router left 6,045, 576 and 158 markers after its first three passes
and none after the fourth, in 66 min (``t7_route_progress.txt``; T5 took
45 min on eight cores). On the extracted routed database, setup was +36.1 ps
at SS and hold −0.9 ps at FF (``t7_eco.txt``). ``repair_timing -hold
-hold_margin 5`` found 34 endpoints under the margin, among them scan inputs of
controller flops and the tiles' rx_stokes inputs fed from the block's ports
(``t7_eco_hold_before.txt``), and inserted 34
buffers (40,958 to 40,992 cells); the legalizer moved 35 neighbours by at
most 0.5 um. The wires of the 114 nets on those cells were removed and
routed again; the router passed over the whole block (273, 256, 258, then
0 markers, 56 min 37 s).

After extraction (the finish stage's report, not sign-off;
``t7_final_summary.txt``, ``t7_final_clock.txt``, ``t7_final_hold_ends.txt``,
``t7_worst_path.txt``):

============================  ===============
Figure                        T7 final
============================  ===============
setup worst slack, SS         +35.8 ps
hold worst slack, FF          +5.0 ps
insertion delay, SS / FF      435.8 / 272.6 ps
block skew, SS / FF           65.8 / 62.0 ps
tile clock pins, SS           232.6 to 247.7 ps
router markers                0
SLVT share of cells           17.9 %
============================  ===============

The worst setup path runs in the frame engine of the tracker, from
``control_product[6]`` to ``g_ortho[5].value[5]``. The picture is
``final_t7.png``.

Sign-off
========

``signoff run signoff/moosomin_svr.toml --record`` (signoff 1.6d, seven
jobs, 45 min; ``t7_signoff.txt``) gave ``SIGNOFF OPEN moosomin_svr (not
signed off): 29 passed; open: lvs``, and wrote the block's figures to
``runs/signoff.csv``.

============================  ==============================================
Check                         T7
============================  ==============================================
slack                         42 of 42 items: setup +35.8 ps at SS, hold
                              +3.9 ps at FF, both modes
ir                            1.42 % on VDD, 1.43 % on VSS (at most 2.0 %),
                              324 feed points a supply
drc                           passes on 185 of the die's 923 windows
lvs                           wires, cells, devices, ports, shorts and opens
                              pass; wells open (``signoff/pending``, a limit
                              of the tool)
power                         156.7 mW at TT on the bench's workload
gatesim, bench, coverage      pass
mutants                       28 of 30 and 18 of 20, survivors 19, 22, 90, 98
faults                        5 of 5, the four new checks' faults among them
levels, goals                 pass (the tile's run B4; one symbol a cycle)
============================  ==============================================

The slack check times the tiles by their Liberty views, whose setup and
hold arcs are optimistic (``signoff/pending``, row tile_liberty).

Project checks
==============

``make checks`` on T7 (``t7_checks.txt``):

- Flat timing across the hierarchy, both netlists with their SPEF, passes
  at SS, TT and FF in both modes: setup +17.9 ps at SS, hold +5.0 ps at FF.
  All 60 tile-to-tile and controller hops pass; the tightest are +23.5 ps
  of hold at FF (lane 7 to the controller) and +54.0 ps of setup at SS
  (lane 11 to lane 12). The bridge endpoint that read −35.1 ps on T4's
  stand-in reads +132.8 ps on the routed block.
- Clocks: 464.1 ps of insertion and 58.4 ps of skew at SS from the block
  pin to the 17,098 clk_core registers (at most 595 and 100). The SDC sets
  no clock-path transition limit, so clock slew is reported only: at most
  116.7 ps at SS.
- SLVT share: tile 24.5 %, controller 17.9 %. Tile utilization 65.1 %,
  channels 3.98 to 4.03 um.
- n-wells to taps: 0 of 3,528 merged n-wells without a tap cell.
- Tile Liberty against the tile alone and flat: fails, as listed in
  ``signoff/pending``.

Gate-level simulations (``make -C tests/gate reset-sim-top scan-sim-top``
on T7's netlist): the four-state reset simulation passed, with no unknown
control output after reset and every reset flop behind a clock gate known,
and the scan shift simulation flushed all 11 chains (8 of 1,816 flops, 2 of
1,284 and 1 of 68).
