==================================================
moosomin_svr run T4: clock tree and first route
==================================================

Tools: ``make top-cts top-groute top-route`` (OpenROAD 26Q2, four threads on
four pinned cores) on the placement of run T3 (commit 68a3a88) and the routed
tile's views of run B4. The stages are those of commit 5536048. Stage
reached: detailed routing, ended at iteration 39 of 64 with 60
router markers. There is no extraction, GDS or sign-off run of the block.

1 Clock tree
============

The controller's tree is built by the tree builder with the sixteen tile
clock pins and the three SRAM clock pins set aside. A binary trunk of LVT
buffers in the north strip then reaches every tile clock pin, the SRAM clock
pins hang on the register tree, and delay buffers bring the controller's
flops to the tile pins' arrival plus the tile's own latency at FF
(``t4_cts_clock.txt``). Balancing at SS instead put in 2,700 hold buffers in a
first try, 1,500 of them on the rx_stokes inputs, so the tree is balanced at
FF.

2 Figures
=========

Estimated parasitics, setup at SS and hold at FF:

============================  ===============  ===============
Figure                        clock tree       global route
============================  ===============  ===============
setup worst slack             +12.5 ps         +10.3 ps
setup TNS                     0                0
hold worst slack              +10.0 ps         +10.1 ps
insertion delay, SS / FF      457 / 271 ps     466 / 283 ps
block skew, SS / FF           73 / 37 ps       67 / 45 ps
tile clock pins, SS           248 ps (2.6)     263 ps (4.4)
SLVT share                    17.5 %           18.0 %
controller cells              40,714           40,945
overflow                                       0
run time                      7 min            13 min
============================  ===============  ===============

The worst setup path at global route runs from ``tracker.means.qm_operand[2]``
through the flip test (``t4_global_route_worst_path.txt``). The first global
route overflowed at the tiles' north pins, where the trunk's nets carried the
root's double-spacing rule (``t4_congestion_with_trunk_rule.txt``). The rule
is now dropped from the trunk's nets ahead of global routing.

3 Detailed route
================

The router left 6,166 markers after its first pass (34 minutes), 653 after the
second (43 minutes) and 106 after the ninth, and then stayed between 56 and
60 from iteration 20 on (``t4_route_progress.txt``). At iteration 30 every
marker lay on M6 at the west edges of tiles 1 and 4, at x = 39.9 and 147.8 um
(``t4_route_markers_iteration30.txt``): shorts and spacing faults between the
tiles' M6 side pins and VDD stubs of the block's M6 straps in the channel.

Diagnosis
=========

The block's M6 straps ran at an offset of 0.513 um from the core, 0.594 um
off the tiles' own M6 straps. The tiles' side pins keep clear of their own
straps, but not of the block's. In the channels that an M7 strap crosses the
M6 straps are kept, and there they landed on side pins. Channels without an
M7 strap had their M6 stubs trimmed, which is why only two of the fifteen
channels failed.

Fix
===

Commit eb24982 takes the M6 offset from a tile's lowest M6 supply strap
(1.107 um). On the placed block a probe found 534 of the 4,704 M6 side pins
within 0.1 um of a block M6 strap before the change and none after.
Placement and the floorplan check are unchanged by it (+22.0 ps, 8 of 8).
The block has not been routed again with it.

Picture: ``cts_groute_t4.png`` and the centre, ``cts_groute_t4_centre.png``,
of the globally routed block.

Project checks on a stand-in
============================

The flat timing and clock checks (``make check-flat check-clocks``) ran on a
stand-in of T4's clock-tree database: a netlist written from it and
parasitics estimated from placement, with the routed tile of B4
(``t4_flat_timing_standin.txt``). Hold passes at SS, TT and FF in both modes,
at least +8.3 ps. Every tile-to-tile hop holds with at least +69.4 ps at FF,
and the hops into the controller with +13.1 ps. Block insertion delay is
487.9 ps and skew 53.5 ps at SS. Setup fails on one endpoint at SS in
functional mode, by 35.1 ps: the register bridge's read data
(access_addr[4] to bridge_core.core_rdata[17]) under its 1,000 ps
set_max_delay, which the flow's own report at global route reads as +102.7 ps
(``t4_global_route_setup_ends.txt``). The difference is not explained yet,
and these figures are not those of a routed block.
