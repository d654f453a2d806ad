=================================================================
Power trials for release 1.2
=================================================================

The trials below judged each power measure of release 1.2 on a tile run to
GDS or a block run to the tree stage, before a full run. The tile's power
is the sign-off command's own power check (``signoff run
signoff/svr_lane.toml --only power``) on the trial's final database, which
runs the top testbench's sustained workload on the trial tile's netlist at
TT with its extracted parasitics, or the replay of ``flow/power/power.mk
power-trial`` on a tree-stage database with estimated parasitics. Release
1.1's figures are those of tile run B7 and block run T11
(``power_r11.rst``). Every trial ran in a clone of its own, four threads to
a run, with the tile views of release 1.1 at the block.

1 Tile
======

The tile draws 7.74 mW on release 1.1, 0.24 mW of it in the coefficient
bus (152 flops whose clock pins draw almost all of it, while some bit of
the bus changes in 58% of cycles). The tile trials are listed below.

=====  ==========================================  ===========================================================
Trial  Change against release 1.1                  Result
=====  ==========================================  ===========================================================
P1     one clock gate over the whole bus,          tree stage: insertion 250.8/144.1 ps at SS/FF against
       loaded when its input differs               225.0/125.0, skew 34.9 ps at SS; stopped
P2     P1, placement without the timing-driven     tree stage: 592 fewer cells, setup -10.2 ps at SS against
       buffers, the resizer's power recovery at    -2.9 (P1); global route: setup -13.7 ps after the
       global route                                recovery; stopped
P3     four gates of 38 bits over the bus          tree stage: 230.6/127.8 ps, skew 19.2 ps at SS; final:
                                                   setup +6.9 ps at SS, hold +6.8 ps at FF, 0 router markers,
                                                   SLVT 27.2%; sign-off power 7.560 mW
P4     P3 with the resizer's power recovery at     global route: setup TNS from -72.4 to -1,105 ps (WNS
       global route                                -16.3 ps either way), 978 cells resized; stopped
P5     P3 with threshold-voltage recovery on the   1,098 cells to RVT and 110 from SLVT to LVT, 7,383 swaps
       routed tile (``flow/lane/recover.tcl``)     refused; final: setup +7.3 ps at SS, hold +7.9 ps at FF,
                                                   SLVT 23.8%; sign-off power 7.510 mW
P6     P3 with BUFx4 cells for the tree's leaf     tree stage: 122 tree buffers against 88, insertion
       clusters, and the recovery of P5            236.3/129.6 ps, skew 25.0 ps at SS, replay 7.427 mW
                                                   (lane 0) against P3's 7.492; global route: setup -20.5 ps
                                                   (P3 -16.3); recovery: setup 6.5 to -272.0 ps, stopped;
                                                   finish on the route without it: setup +8.4 ps at SS,
                                                   hold +8.1 ps at FF, insertion 209.2/115.5 ps, skew
                                                   24.4 ps, 0 router markers; sign-off power 7.486 mW
=====  ==========================================  ===========================================================

P6's leaf buffers are BUFx4 in place of the tree builder's BUFx8. On P3
the 75 leaf BUFx8 drew 0.535 mW of the tree's 0.79 mW, 0.288 mW of it
internal. With BUFx4 the tree builder made more, smaller leaves (122 tree
buffers against 88), and the tile drew 0.074 mW less by the sign-off's
check, with setup, hold and skew within the targets. The tile's insertion
grew 2.8 ps at FF against P3's, which the block's balance at FF carries.

One gate over 152 flops put them three buffer levels below the gate, and
the tree builder brought every other branch to that depth, so the tile's
tree grew 19 ps at FF. The block balances its trees at FF (Design
Specification, section 9), so that growth would have reached the tiles'
south inputs as hold margin (review P1). Four gates of 38 flops each have
one level below them, and the tree stays within 3 ps of release 1.1's.

The sign-off power check on P3 reads:

.. code-block:: text

    PASS  power        3 of 3 items passed, 332 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=7.5598

By the check's figures P3 draws 4.429 mW of internal power against 4.612,
the same 3.074 mW of switching power, 1.582 mW in its sequential cells
against 1.739 and 0.792 mW in its clock tree against 0.852, so the saving
of 0.178 mW (2.3%) is the bus flops' clock pins and the leaves that drove
them. The replay of lanes 0 and 7 on P3's tree-stage database gives 0.195
and 0.179 mW less than on B7's (``power_r11.rst``, section 6), so the
inner lane gains as lane 0 does.

P2's placement kept none of the timing-driven placer's buffers, and the
repair after it did not make up the timing. The resizer's power recovery
(P2 and P4) keeps the worst slack but not the total, and on the tile's
side-input paths it turned 309 failing endpoints into several hundred. P5
swaps logic cells from SLVT and LVT to RVT, the same cell in the same
footprint, so no cell or wire moves, and keeps a swap only when the setup
slack through the cell stays above 10 ps and the tile's worst slack does
not fall. The kit's Liberty gives an SLVT NAND2x1 about 11% more internal
energy per transition than its RVT twin (0.330 against 0.295 at the first
table entry), but at SS the RVT cell is also much slower. A first version
kept every swap whose own slack stayed over the margin, which took 3,052
cells to RVT and left the worst slack 0.5 to 1.3 ps lower than at the start
(a longer setup time at the endpoint, from a changed slew), so the stage
stopped. A probe swapped single SLVT inverters: one INVx2 lost 27 ps through
itself and moved the tile's worst path from +6.9 ps to -301 ps. With the
worst slack checked after each swap, 1,208 swaps are kept, and the check on
P5 reads:

.. code-block:: text

    recovery: 5221 candidates, 1098 to RVT, 110 from SLVT to LVT, 7383 swaps not kept
    recovery: setup 9.0 to 9.4 ps, hold 6.1 to 7.8 ps
    figures: power_mw=7.5095

The stage takes about 14 minutes on four threads. A version that read the
worst slack after every hundred swaps and retried a failing hundred one by
one ran longer and was stopped. On P6's route the same stage kept 1,161 swaps to
RVT and 126 to LVT, each with the worst slack checked after it, and then
read the worst slack as -272.0 ps against 6.5 ps at its start, so its final
check stopped it. The per-swap reads and the final read disagree, and the
single-swap probe above shows a jump of the same size, so a swap or its
taking back changes something that the incremental timing does not report
at once (the swapped cell's parasitics are the first suspect). The stage
is taken out of the flow until that is found; its script is kept at commit
793e18e.

2 Block
=======

The SRAMs' own Liberty power on release 1.1 is 8.46 mW, almost all of it
clock-pin energy on every edge, while the workload writes the history RAM
once in 1,024 cycles and never uses the capture RAMs. Each wrapper now gates
its macro's clock with the macro's enable. The block trials ran the block
from synthesis to the tree stage.

=====  ==========================================  ===========================================================
Trial  Change against release 1.1                  Result at the tree stage
=====  ==========================================  ===========================================================
C1     SRAM clock gates; gates on the held read    block skew 108.3 ps at SS (release 1.1: 80.6), controller
       data of each SRAM wrapper (256 flops) and   registers 447.4 to 509.3 ps at SS (release 1.1: 426.4 to
       on the controller's coefficient bus (158    479.5), seven balance buffers against six
       flops); all gates on the tree builder's
       macro tree
C2     C1 with ``-balance_levels``                 the option is obsolete in this OpenROAD (CTS-0132), same
                                                   tree
C3     SRAM clock gates only, each clocked from    block skew 83.7 ps at SS, controller registers 436.3 to
       the register leaf nearest its macro         484.5 ps, six balance buffers, setup +5.4 ps at SS, hold
                                                   +10.0 ps at FF
=====  ==========================================  ===========================================================

In C1 the tree to the 37 clock gates came out with two and three buffers to
different gates, and the tree builder's delay buffers made up the
difference unevenly. The controller's tree also came out 8.4 ps faster at
FF before the balance, so the balance added one more BUFx4 at the head of
the controller (about 26 ps at SS against 14 ps at FF), which moved its
latest registers 30 ps later at SS. C3 sets the SRAM gates aside while the
tree is built, as release 1.1 did with the SRAM clock pins, and joins each
to the nearest register leaf afterwards, so the tree builder sees the same
gates as in release 1.1. The gates of the held read data and of the
coefficient bus are left out of release 1.2 (Design Specification, section
13.2). Their saving would have been about 0.5 mW.

C4 ran the block of the head at c364083 on P3's tile and its generated views
from synthesis through global route, and was stopped in detailed routing
when the session ended. At global route it had no overflow, setup +10.0 ps
at SS, hold +9.9 ps at FF, block skew 60.6 ps at SS and 48.8 ps at FF, and
4,997.6 um² of controller cells (15.6% SLVT). With P3's views the tile
registers' spread is 44.3 ps at SS at the tree stage against 34.5 ps with
release 1.1's, and the block skew there 66.8 ps.

3 Block estimate and measurement
================================

Before a block of release 1.2 was built, the block was estimated at about
144.8 mW: sixteen tiles at P6's 7.486 mW, release 1.1's controller (12.63
mW), the SRAMs' 12 mW as counted and their leakage (0.39 mW) in place of
the 8.46 mW of Liberty power. The first full build (run T15,
``make_signoff_t15.rst``) measured 144.73 mW by the sign-off's power check.
By ``flow/power/power_classes.py`` on that run, the tiles draw 119.78 mW,
the SRAMs 0.40 mW of their own, and the controller 12.55 mW (logic 4.55,
registers 3.26, clock tree 3.09, repair buffers 1.31, hold buffers 0.31, its
35 clock gates 0.02), against the goal of 141.2 mW.

The tile of that run (B8) draws 7.486 mW: combinational logic 4.544 mW,
registers 1.573, clock tree 0.718, repair buffers 0.611, hold buffers 0.036
and its five clock gates 0.005. Its logic draws 0.10 mW more than release
1.1's, and the slices' comparators are new logic in it; how much of the
difference they draw was not split out. What is
left to find is 0.14 mW a tile and 1.9 mW in the controller. The
controller's register activity (``power_r11.rst``, section 7) puts 0.59 mW
of flop power in ungated registers that change in under 20% of cycles,
0.32 mW of it in the SRAM wrappers' held read data, whose gates trial C1
left out for the block's skew.

4 Outlines
==========

Both levels sized their outlines from the cell area, which the clock gates
changed: P1's tile came out 32.400 um wide against 31.968 um. The tile's
floorplan now keeps release 1.1's die (31.968 x 113.400 um, 58.9% of its
core filled by P3's cells) and the block's keeps release 1.1's controller
region (117.828 um, 45.4% filled in C3), and each stage stops if the cells
no longer fit. The block's die is 701.352 x 125.550 um in C3, as in release
1.1. The views write each abstract's outline and pin shapes
(``flow/views/abstract_pins.py``), and both sign-off configurations compare
them with the tables written from release 1.1's LEFs.

5 Gate-level runs side by side
==============================

In a second clean ``make signoff`` of release 1.1 the ECO block's gate
step failed in netlist.py with a JSONDecodeError, because two gate-level
makes started by one ``--jobs=3`` call each wrote the block's RTL table and
one read it while the other was writing it. The fault targets now list the
shared inputs, so the calling make builds them once before the runs start
their own makes. Run at a4be2ef on release 1.1's ECO netlist (E2) with
release 1.1's tile netlist:

.. code-block:: text

    make -C tests/gate --jobs=3 reset-alone-core fault-dec-en
    GATE SIM PASS
    reset_alone_core: 149 s
    PASS  the core reset alone fails on a block whose DEC_EN flop ignores the reset

The table was written once (one Yosys call in the log, none in the fault
run's own make), and both runs went side by side.

6 Not run
=========

No block trial went past the tree stage, and no block power was measured
with the new gates. The tile trials used release 1.1's tile views at the
block. The sign-off power check of the tile ran on P3 only.
