==============================
moosomin-svr Integration Notes
==============================

1 Design
========

``moosomin_svr`` is the Stokes-vector polarization demultiplexer and
self-coherent carrier recovery of one receive channel. The module DSP holds
four copies, one for each receive channel, and each copy sits above its own
optical front end and FEC. The block is a hard macro of 701.352 x 125.550 um
in ASAP7. Sixteen lane tiles (``svr_lane``) stand in one row along the south
edge, eight on each side of a controller with three SRAMs. ``clk_core`` runs
at 1.0 GHz and ``clk_reg`` at 200 MHz. The function, the ports and the
register map are given in *moosomin-svr Stokes-Vector Receiver: Design
Specification* (the Design Specification below) and in *moosomin-svr
Interface*.

The figures in this document come from release 1.0: run T10, the block
of one ``make signoff`` in a fresh clone of commit 9b51756, and run B6, the
tile of the same run, unless a figure names another run. Release 1.0 is
commit eb53cf9, which differs from 9b51756 only in the sign-off
configuration of one planted fault. Older figures name their runs: T7
(commit 5a94cf0) and T8, which rebuilt T7's clock tree and routing, hold
the tile of run B4, and T9 is the block of an earlier clean run that
stopped in its hold ECO. Each figure names the run and the check that gave
it. The tile is signed off: SIGNOFF PASS on B6 with ``--record`` and with
``--release``. The block is signed off on T10: SIGNOFF PASS with
``--record`` and with ``--release`` on the databases of that run, in a
second sign-off run after the configuration change (the first failed only
on that fault's setup).
Run T11, release 1.0's block in release 1.1's ``make signoff``, repeated
T10's netlist and every figure of T10's sign-off, and section 11 gives what
release 1.1 changes. Figures that rest on the SRAMs' typical-only models
are marked as estimates, and figures that were not measured are named as
such.

2 Floorplan
===========

2.1 Outline
-----------

The regions of the block on T7 are listed below, in um from the block's
lower-left corner. The outline is 12,988 sites (0.054 um) wide and 465 rows
(0.27 um) high.

==================  ==================  ==================  ============================================
Region              x                   y                   Contents
==================  ==================  ==================  ============================================
die                 0 to 701.352        0 to 125.550        the whole block
south strip         full width          0 to 5.184          port buffers, crossover of the western lanes
lane tiles 0 to 7   4.008 to 287.784    5.184 to 118.584    31.968 x 113.400 um each, mirrored (MY)
controller region   291.744 to 409.572  tile band           controller logic and the three SRAMs
lane tiles 8 to 15  413.616 to 697.344  5.184 to 118.584    31.968 x 113.400 um each, upright (R0)
north strip         full width          118.584 to 125.550  clock trunk, broadcast registers, scan and
                                                            reset routing
==================  ==================  ==================  ============================================

The channels between neighbouring tiles measure 3.98 to 4.03 um
(``make check-utilization`` on T7).

2.2 Pins
--------

Every signal pin is on M5, 0.024 um wide and 0.5 um long, on the north or
the south edge. The east and west edges carry no pins. The pin groups on T7
are listed below, with the x of the first and the last pin centre of each
group.

=====  ========================================  ====  ====================  ==========
Edge   Group, from west to east                  Pins  First to last (um)    Pitch (um)
=====  ========================================  ====  ====================  ==========
south  lane k: rx_stokes[32k] to [32k+31], then  48    lane 0 from 6.444 to  0.576
       dec_data[16k] to [16k+15]                       33.516, lane 15 from
                                                       667.788 to 694.860
south  centre: rx_valid, rx_mark, dec_valid,     4     349.788 to 351.516    0.576
       dec_mark
north  scan_in[0] to [10], scan_en, test_mode,   111   319.452 to 372.252    0.48
       reg_req, reg_we, reg_addr[0] to [15],
       reg_wdata[0] to [31], rst_reg_n,
       clk_reg, clk_core, rst_core_n, reg_ack,
       reg_rdata[0] to [31], scan_out[0] to
       [10]
=====  ========================================  ====  ====================  ==========

Each lane group is centred under its own tile, and every lane has the same
bit order from west to east, the western lanes included. The nets of the
mirrored western tiles cross over in the south strip to keep that order.
``clk_core`` stands at x = 350.652 um, over the logic column between the
SRAMs.

The order is given by ``constraints/moosomin_svr.pins``, from which the
floorplan places the pins. The pin-order files of the south and north edges
built by ``make views`` give every pin as placed, with its layer and
coordinates. The CI floorplan check holds the placed block to the pin sides
and to the south order of every lane.

2.3 Orientation
---------------

The block is placed in R0 only. A mirror about the vertical axis (MY) would
reverse the lane order and the bit order inside every lane group against the
fixed pins of the front end and the FEC. A mirror about the horizontal axis
(MX) or a rotation by 180 degrees turns the wide interface away from the
front end and the FEC, and a rotation by 90 degrees turns the straps and the
routing against the preferred directions of the kit's layers. The western
tiles inside the block are mirrored already, so the block needs no mirror of
its own. No other orientation has been timed or checked.

2.4 Keep-outs and halos
-----------------------

Inside the block, placement blockages cover the channels between the tiles
and 4 um on each side of the controller region, and each SRAM has a halo of
2.0 um beside it and 1.08 um above and below it. The CI floorplan check
holds these keep-outs.

The abstract LEF obstructs M1 to M7 over the whole die, and M8 and M9 carry
the block's supply straps over the whole die and are kept for power. No
wire of the chip may therefore cross the block. The block has no halo
outside its outline. The objects nearest to each edge on T7 are listed
below, with their distance from the edge in um.

==================  =========  =========  =====================
Object              West edge  East edge  South and north edges
==================  =========  =========  =====================
standard-cell rows  0.216      0.216      0.27
M8 supply straps    0.816      2.264      0.87 and 2.88
M9 supply straps    0.816      2.736      0.261
signal pins         none       none       on the edge
==================  =========  =========  =====================

2.5 Four channels
-----------------

The four blocks can stand side by side along the east-west axis, each in R0
with its south edge over its own front end and FEC, because the east and
west edges carry no pins and no signal passes between channels. Abutted,
the row is 2,805.408 um long. Stacked north to south, a block's south pins
would face its neighbour's north pins, so the upper block's front end and
FEC would have to sit between them. The block's DRC was run on the block
alone, and no abutted pair has been checked, so the spacing that two
neighbours need is left to the chip's DRC.

3 Supplies
==========

3.1 Power grid
--------------

The block's grid is listed below. Pitches are between straps of the same
supply.

======  ==========  ==========  ==========  =========================================
Layer   Direction   Width (um)  Pitch (um)  Role
======  ==========  ==========  ==========  =========================================
M1, M2  horizontal  0.018       0.54        rails along the rows
M5      vertical    0.12        5.4         controller region and strips
M6      horizontal  0.288       5.4         in line with the tiles' own M6 straps
M7      vertical    0.544       10.8        lands on the tiles' M6 supply pins
M8      horizontal  1.8         6.0         carries the bumps' current across the die
M9      vertical    1.8         6.0         supply pins, fed at the bumps
======  ==========  ==========  ==========  =========================================

The supply pins are the M9 straps (116 of VDD and 117 of VSS), and the
abstract LEF adds the M8 straps to them as further shapes. VSS straps are
centred at x = 1.716 + 6n um on M9 and at y = 1.77 + 6n um on M8, and VDD
straps 3 um further on.

3.2 Feed points
---------------

The grid assumes that the supplies enter at bumps on a 25 x 40 um array
over the block, 27 columns by 3 rows, with VDD and VSS alternating along
both axes. Bump centres are at x = 25.676 + 25i um and y = 22.775 + 40j um,
for i from 0 to 26 and j from 0 to 2, and a bump is VDD where i + j is even
(41 VDD and 40 VSS bumps). Each 16 um pad feeds every M9 strap of its own
supply beneath it at three points 6 um apart, which gives 324 feed points
for each supply. The points are listed in ``signoff/moosomin_svr.bumps.toml``,
written from the grid by ``make top-bumps``, and ``make top-bumps-check``
holds the committed list to the grid.

The chip's bumps over each block must stand at these positions, or feed the
same straps at least as densely, for the figures of section 3.3 to hold.
The supplies alternate from one bump column to the next, so one bump array
on the same pitch fits all four blocks only if the blocks stand at a pitch
that is a multiple of 50 um. Abutted blocks, 701.352 um apart, need their
bumps placed block by block.

3.3 Static drop
---------------

The static drop of each level is listed below. Each was computed by the
sign-off command at TT (0.70 V) and at the power of its own workload, with
ideal supplies at the level's own feed points. These are the tile's 21 M6
pin shapes for each supply and the block's 324 points of section 3.2. The
block's figures are estimates, because the power of the SRAMs rests on
their typical-only model and on the specification's 4 mW per SRAM.

=====================  ==========  ================  ================  =====
Level                  Run         VDD               VSS               Limit
=====================  ==========  ================  ================  =====
tile                   B6          0.22 % (1.51 mV)  0.24 % (1.67 mV)  1.0 %
block grid, estimate   T10         1.56 % (10.9 mV)  1.53 % (10.7 mV)  2.0 %
both levels added      B6 and T10  1.78 % (12.5 mV)  1.77 % (12.4 mV)  3.0 %
left within the 3.0 %  B6 and T10  1.22 % (8.5 mV)   1.24 % (8.6 mV)
=====================  ==========  ================  ================  =====

The specification allows 3.0 % for each supply. Where the chip counts its
own drop to the feed points (bumps, package and redistribution) against the
same 3.0 %, 1.22 % (8.5 mV at 0.70 V) is left for it on VDD and 1.24 %
(8.6 mV) on VSS. The block's worst drop on VDD is at (408.5, 105.3) um, at
hold buffer hold8048 (T10 sign-off). The chip's share has
not been analysed, and no dynamic drop was computed at either level.

4 Clocks
========

4.1 Clock pins
--------------

The two clocks are listed below. Both pins are on the north edge.

========  ==========  ======  =====  =======================  ===========================
Clock     Pin x (um)  func    shift  Uncertainty in func      Registers
========  ==========  ======  =====  =======================  ===========================
clk_core  350.652     1.0 ns  10 ns  30 ps setup, 8 ps hold   17,098, the tiles' included
clk_reg   350.172     5.0 ns  10 ns  150 ps setup, 8 ps hold  70
========  ==========  ======  =====  =======================  ===========================

The constraints assume that each clock pin is driven by a
``BUFx2_ASAP7_75t_R``, so the chip's driver must be at least as strong. The
edge that arrives at the clock pins was not reported on its own. The
constraints of both modes limit every transition on the clock paths to
100 ps (``set_max_transition -clock_path``), which section 4.3 compares with
T10.

4.2 Insertion delay and skew
----------------------------

Insertion delay and skew are listed below in ps, from the block's clock pin.
Skew is the spread of the registers' mean arrivals. The mean arrival at the
port registers is the reference of every port budget in section 6.

===========================================  ==============  ==============  ==============  ==========================
Figure                                       SS              TT              FF              Run and check
===========================================  ==============  ==============  ==============  ==========================
clk_core, pin to the latest register         486.2           357.7           284.7           T10, ``make check-clocks``
clk_core skew over 17,098 registers          91.5            55.9            36.5            T10, ``make check-clocks``
clk_core mean arrival at the port registers  435.2           320.9           254.9           T10 sign-off
clk_core at the tile clock pins              228.6 to 236.3  177.3 to 184.0  148.0 to 154.0  T10, ``make check-clocks``
clk_reg, pin to the latest register          206.1           147.7           114.9           T10, ``make check-clocks``
clk_reg skew over 70 registers               19.1            15.3            13.1            T10, ``make check-clocks``
clk_reg mean arrival at the port registers   179.6           128.2           99.5            T10 sign-off
===========================================  ==============  ==============  ==============  ==========================

The block's limits are 595 ps of insertion delay and 100 ps of skew. The four
blocks share one layout, so the chip balances them by bringing ``clk_core``
to their four clock pins with equal delay. The chip's registers that
exchange data with a block (front end, FEC and register bus) are balanced to
the mean arrival at the block's port registers rather than to its pin. The
block's trees are balanced at FF, so at SS the controller's registers run
behind the tiles': the controller captures the innermost tiles' sum_out
121.3 ps after their launch at SS, and 135 hold buffers of the hold ECO
carry those paths (flat hold slack +0.9 ps at SS, ``make check-flat``, T10).

4.3 Clock edges
---------------

On T10's final block the tile clock pins spread over 7.4 ps at SS, 6.4 ps
at TT and 5.7 ps at FF, within the 20 ps of the hop budget, and they sit
228.6 to 236.3 ps after the block pin at SS. The worst clock edge over all
21,833 clock-tree pins is 64.5 ps at SS, 59.3 ps at TT and 57.8 ps at FF,
in both modes, against the limit of 100 ps (``make check-clocks``). Inside
each tile the registers sit 170.4 ps after the tile's clock pin at SS with
10.7 ps of skew. The trunk has a buffer at the midpoint of every split and
a row for each level, and it is wired at double spacing. The spread on T8
was 26.2 ps at SS, mostly from coupling between trunk levels that shared
one line.

The sign-off command's own check of the register clock pins read
40.2 ps at most at TT on T10, against its limit of 60 ps.

4.4 Crossing between the clocks
-------------------------------

``clk_core`` and ``clk_reg`` are asynchronous, so the chip can drive them
from unrelated sources. In functional mode ``clk_reg`` was timed and
simulated at 5.0 ns only. The register port is synchronous to ``clk_reg``
(*moosomin-svr Interface*, section 3). The only paths between the clocks
belong to the register bridge's four-phase handshake (Design Specification,
section 6.5). Its request, acknowledge and core reset state pass two-stage
synchronizers, and its address, data and read data are held until the
synchronized handshake selects them. The constraints bound each of these
paths to one ``clk_core`` period (``set_max_delay -ignore_clock_latency
1000``) and remove hold across the clocks. The sign-off command's crossing
check passed 8 of 8 items on T10. A transfer to a core address takes at most
12 ``clk_reg`` cycles while the core runs and is out of reset.

5 Resets
========

Both resets are asynchronous and active low. Assertion acts at once, and
release is synchronized in the reset's own domain by a two-stage
synchronizer, so the chip can release a reset at any time. The clock of the
domain must run for the whole minimum low time, because that length counts
the synchronizer, the registered copies of the core reset and the latch
cycle of a clock gate. The resets are listed below.

==========  ========  ================  =================================  ============================
Reset       Clock     Minimum low time  Clears                             Keeps
==========  ========  ================  =================================  ============================
rst_core_n  clk_core  4 cycles (4 ns)   tiles, controller, register file,  SRAM contents, register side
                                        capture and history engines        of the bridge
rst_reg_n   clk_reg   4 cycles (20 ns)  register side of the bridge and    configuration and everything
                                        its acknowledge synchronizer       on clk_core
==========  ========  ================  =================================  ============================

A core reset alone leaves the register port running. A transfer to a core
address waits while the core is in reset and completes after it, and bit 0
of BRIDGE_STATUS reads 1 meanwhile. A transfer acknowledged before the reset
completes with its data from before the reset, a transfer interrupted
before its acknowledge is issued again, and a write acknowledged before the
reset is cleared by it. ``rx_valid`` is ignored during the reset and for 16
cycles after its release, and SETTLED reads 1 from 1,027 cycles after the
release, when tracking may begin.

A register reset alone leaves the core running with its configuration. A
transfer in flight is dropped on the register side, the core side completes
it and drops its acknowledge once the request falls, and ``reg_rdata``
loads the core side's last read data.

The exact edges are given in the Design Specification, section 7.2, and
the outcome of each transfer in *moosomin-svr Interface*, section 3.3. The
constraints bound each reset pin to its synchronizer at 1,000 ps without a
hold check, and the recovery check of T10's sign-off passed with 961.6 ps of slack at SS. In
test mode the synchronizers are bypassed, so the tester drives both resets
directly and holds them still during capture. The four-state reset
simulations of T10's netlist applied both resets together at their minimum
length, and each reset alone at its minimum length, and passed
(``make -C tests/gate all`` in ``make signoff``).

6 Port timing
=============

The budgets below are the outside's share of each path. They count from
the mean arrival of the port's clock at the block's port registers
(section 4.2), as the constraints set them with the sign-off command's
``at_mean_arrival``. A minimum of 0 ps means that the outside holds its data
until that arrival. Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the
constraints, and the loads are those that the constraints set.

====================================  ========  ============  ============  =======  =========
Ports                                 Clock     func, max     shift, max    Minimum  Load (fF)
====================================  ========  ============  ============  =======  =========
rx_stokes, rx_valid, rx_mark          clk_core  400 ps in     400 ps in     0 ps     5
dec_data, dec_valid, dec_mark         clk_core  500 ps out    500 ps out    0 ps     10
reg_req, reg_we, reg_addr, reg_wdata  clk_reg   2,500 ps in   5,000 ps in   0 ps     5
reg_ack, reg_rdata                    clk_reg   2,500 ps out  5,000 ps out  0 ps     5
scan_in[9:0], scan_en, test_mode      clk_core  250 ps in     2,000 ps in   0 ps     none set
scan_in[10]                           clk_reg   2,500 ps in   2,000 ps in   0 ps     none set
scan_out[9:0]                         clk_core  250 ps out    2,000 ps out  0 ps     5
scan_out[10]                          clk_reg   250 ps out    2,000 ps out  0 ps     5
====================================  ========  ============  ============  =======  =========

The register port's budgets are 50 % of the ``clk_reg`` period in each mode.
The test ports are static in functional mode. The resets carry no budget, as
section 5 describes.

On T10's sign-off every port path was met in both modes at SS, TT and FF.
The smallest output setup slack in functional mode is 160.6 ps at SS
(``dec_data[1]``) and the smallest output hold slack 48.5 ps at FF
(``dec_data[245]``). The block's worst hold paths are inside it, from lane
7's ``sum_out`` into the controller (+3.4 ps at SS, +4.6 ps at FF). The
input ports' own hold slack was not read from this run, so the front end
must keep its data at least until the mean arrival, as its 0 ps minimum
states.

7 Scan
======

Scan is full scan with muxed scan flops. Both clocks shift at 100 MHz with
``scan_en`` and ``test_mode`` high, and the clock gates are open in that
mode. The chains are listed below with their lengths on T10's netlist, as
the scan shift simulation traced them.

=======  ====================  ========  ================================  ==========
Chains   scan_in and scan_out  Clock     Path                              Flops each
=======  ====================  ========  ================================  ==========
0 to 3   bits 0 to 3           clk_core  western tiles, lane 0 to lane 7   1,816
4 to 7   bits 4 to 7           clk_core  eastern tiles, lane 15 to lane 8  1,816
8 and 9  bits 8 and 9          clk_core  controller                        1,284
10       bit 10                clk_reg   register side of the bridge       68
=======  ====================  ========  ================================  ==========

Loading the longest chains takes 1,816 shift cycles, or 18.2 us at 100 MHz.
No chain mixes the two clocks. The chains hold inversions where SDFH stages
and inverters sit on them. Their count per chain is not recorded here and
must be taken from the netlist.

The tester changes ``scan_en`` and ``test_mode`` only with both clocks at
the shift rate and at least 10 ns before the next active edge, and holds
both resets still during capture (Design Specification, section 7.3). The
block's flow and its flat timing check (``make check-flat``, functional
mode) therefore time every path from these two ports with 10 ns for setup, a
bound that takes precedence over the one-cycle bound between the clocks, and
with hold at the launching edge. These paths reach the tiles' scan enables,
the scan flops and clock-gate test enables of both clocks, and the registers
that both resets reach through the synchronizers' bypass. The flow drops
hold into the ``clk_reg`` logic together with the rest of the crossing, so
only the flat timing check times it. Both sign-off modes hold the two ports
constant, so the sign-off command does not time these paths.

The scan shift simulation of T10's netlist shifted 96 bits through each of
the 11 chains and passed. Capture was not simulated, and only functional
and shift modes were timed, so capture at speed with ``test_mode`` high is
not covered. The equivalence check compared the netlists with ``scan_en``
and ``test_mode`` at 0 only.

8 Power
=======

The power of run T21 (release 1.2's block from one make signoff of a clean
checkout; its sign-off is OPEN on the power goal) was computed by the sign-off
command on the final netlist with its extracted parasitics, at TT (0.70 V,
25 °C) in functional mode. The activity is that of the testbench's
sustained workload, 10,000 cycles of traffic on every lane without gaps,
with history writes and a few register reads and no capture, at 1.0 GHz on
``clk_core`` and 200 MHz on ``clk_reg``. The parts are listed below next to
release 1.1 (run T10). The totals are estimates, because the SRAMs' share
rests on their typical-only Liberty and on the specification's 4 mW per
SRAM.

=====================  ===========  ===========  ===================================================
Part                   Release 1.1  Release 1.2  Source
                       (mW)         (mW)
=====================  ===========  ===========  ===================================================
16 lane tiles          123.81       119.63       7.477 mW each in release 1.2 (tile run B10)
3 SRAMs, as counted    12.00        12.00        4 mW each by the specification
3 SRAMs, own Liberty   8.46         0.40         each macro's clock gated by its enable
controller and strips  12.63        12.64        logic, registers, clock tree and repair cells
block                  156.89       144.67       sign-off's power check, T10 and T21
=====================  ===========  ===========  ===================================================

Release 1.2's goal is 141.2 mW, which T21 misses by 3.5 mW (T19: 144.58 mW,
T15: 144.73 mW). T21 passed every other check of its sign-off and the
project's checks, but is not signed off while the goal is open. Four channels
draw about 579 mW on this workload at TT, also an estimate. Power at SS and
FF, glitch power (the activity comes from a simulation without cell
delays), peak current and the power of a running capture were not
measured.

Release 1.2 changes nothing at the boundary: the sign-off's rebuilt group
compares the tile's outline and pin shapes, and the block's outline, pin
shapes and pin-order files, with release 1.1's, and both passed on B8 and
T15 and again on B10 and T21. The new clock
gates (four in each tile, one at each SRAM) are inside the block, and
scan_en opens every one of them.

9 Constraints and views
=======================

9.1 Constraints
---------------

The block's constraints are ``constraints/moosomin_svr_func.sdc`` for
functional mode and ``constraints/moosomin_svr_shift.sdc`` for scan shift.
They source the sign-off command's ``sdc.tcl``, whose ``at_mean_arrival``
refers each port budget to the clock pin of the port register nearest the
mean clock arrival. A tool without that file reads the SDC views instead, in
which that reference is written out for the routed block as the register's
clock pin. Each timing exception carries its reason in the file. Apart from
the case analysis that sets the mode, the exceptions cover only the
asynchronous resets and the register bridge's crossings. The tile's
constraints are ``constraints/svr_lane_func.sdc`` and
``constraints/svr_lane_shift.sdc``, each with ``svr_lane_drive.sdc`` and
``svr_lane_io.sdc``.

9.2 Hand-off views
------------------

``make views`` writes the hand-off views from the final databases of both
levels into ``build/views``. They are built, not committed. The views are
listed below.

========================================================  ================================================
Files                                                     Contents
========================================================  ================================================
moosomin_svr.lef                                          abstract with the signal pins on M5, VDD and VSS
                                                          on the M9 straps with the M8 straps as further
                                                          shapes, and M1 to M7 obstructed over the whole
                                                          die
moosomin_svr.gds                                          layout with the tiles' layout inside and the
                                                          SRAM cells empty
moosomin_svr.v                                            netlist, the tile's module followed by the block
                                                          with sixteen instances of it
moosomin_svr_power.v                                      the same netlist with supply connections
moosomin_svr.spef                                         parasitics of the block, with the tiles as
                                                          instances
moosomin_svr_func.sdc, moosomin_svr_shift.sdc             constraints by mode as plain SDC
moosomin_svr_south.pins.csv, moosomin_svr_north.pins.csv  pin-order files of the south and north edges,
                                                          each pin with its layer and coordinates
svr_lane.lef, svr_lane.gds                                tile abstract and layout
svr_lane.v, svr_lane_power.v, svr_lane.spef               tile netlists and parasitics
svr_lane_ss.lib, svr_lane_tt.lib, svr_lane_ff.lib         tile timing at SS, TT and FF
svr_lane_func.sdc, svr_lane_shift.sdc                     tile constraints by mode as plain SDC
========================================================  ================================================

The tile's Liberty views give every input except ``clk_core`` the kit's
input transition limit of 320 ps, since each drives kit cells inside the
tile, and a chip that times the block through them must meet it. On T9's
routed block the slowest edge at a tile input is 196.8 ps at SS; on T10 the
sign-off's electrical group passed 13 of 13 items. One SPEF of each level
serves SS, TT and FF, because the kit has a single extraction model for
all corners. The block has no Liberty view of its own: the chip times it
flat, from both netlists and both SPEF files, or with the tile's Liberty
views, which agree with flat timing of T10 within 5.6 ps at SS, 4.4 ps at
TT and 3.1 ps at FF on every boundary arc (``make check-liberty``). The
kit's SRAM macros have no layout, so the chip must supply the SRAMs' layout
and their corner models. ``make views-check`` reads each view back with the
tool that uses it. The views built from T10 and B6 passed all 75
read-backs, and the sign-off's rebuilt group held the committed pin-order
files equal to the built ones.

10 Open items
=============

Nothing is left in the block's or the tile's pending list. The items below
bear on the chip, each with its figure.

================  =====================================================  =========================================
Item              Figure                                                 For the chip
================  =====================================================  =========================================
hold into the     At SS the controller captures the innermost tiles'     The block closes these paths itself;
controller        sum_out 121.3 ps after their launch, because the       the chip needs no margin of its own,
                  trees are balanced at FF; 135 hold buffers carry       but a change of the block's clock
                  these paths, with +0.9 ps of flat hold slack at SS     tree must repeat the hold ECO.
                  (T10).
block skew        91.5 ps at SS over 17,098 registers, against the       The chip balances the four blocks at
                  100 ps limit (T10).                                    their clock pins (section 4.2).
ECO markers       The hold ECO listed 9 new markers of the router's      None: each of the 9 lies on a tile line
                  DRC in classes that the routed block carries before    of the router's check, and the metal
                  the ECO; the sign-off DRC judges them.                 there meets the kit's rules.
================  =====================================================  =========================================

Some checks ran with limits that the chip should know. The sign-off DRC
ran its deck on 185 of the die's 923 windows, and 137,335 markers in 17
rules that stock blocks also break were not judged (T10). The kit has no
LVS deck, so the layout comparison traced metal and vias to the cells'
pins and extracted no device. The SRAMs were taken as their LEF pins, and
the tiles as their pins, with their inside checked by their own run. The
kit has no antenna rules, so no antenna check ran.

11 Release 1.1
==============

Release 1.1 adds the decision enable DEC_EN (CONTROL bit 3) as an
engineering change on release 1.0's routed block. The chip sees the
differences below, and everything else in this document holds for both
releases.

- After a core reset dec_valid and dec_mark stay low until software sets
  DEC_EN. The FEC below the block then takes no word before the tracker has
  converged. dec_data is unchanged, and with DEC_EN set the block behaves
  exactly as release 1.0 (*moosomin-svr Interface*, the register map and
  the table of where requests meet).
- The outline, the pins, their order and the abstract are those of release
  1.0. The sign-off's rebuilt group held the ECO block's LEF and pin-order
  files equal to release 1.0's (run E2).
- The controller has one more register, in scan chain 9 directly after
  ``track_enable``. That chain is 1,285 flops long, one more than in
  release 1.0, and the other ten chains are unchanged.
- The ECO added ten cells and moved none, and routed 57 nets again in
  windows around them, with every other wire of release 1.0 kept
  (Design Specification, section 12).

The ECO block's figures, from run E2 of the same ``make signoff`` as
release 1.0's T11, are compared with release 1.0's in the table below.

=====================================  ==============  ==============  ==========================
Figure                                 Release 1.0     Release 1.1     Check
=====================================  ==============  ==============  ==========================
setup slack at SS, func (ps)           +24.0           +23.6           sign-off
hold slack at SS and FF, func (ps)     +3.4, +4.6      +3.5, +2.0      sign-off
flat hold at SS, TT and FF (ps)        +0.9, +3.6,     +1.1, +3.8,     make checks
                                       +1.5            +1.7
block insertion and skew at SS (ps)    486.2, 91.5     486.2, 91.0     make checks
spread at the tile clock pins, SS      7.4             6.8             make checks
(ps)
worst clock edge at SS (ps)            64.5            64.7            make checks
power (mW)                             156.89          156.89          sign-off
static drop on VDD and VSS (%)         1.56, 1.53      1.56, 1.53      sign-off
registers                              2,640           2,641           sign-off
scan chain 9 (flops)                   1,284           1,285           scan shift simulation
=====================================  ==============  ==============  ==========================

The thinnest margin of release 1.1 is the new scan hop from the DEC_EN
register through a hold buffer to ``broadcast.valid_delay[0]``, +2.0 ps
of hold at FF in both modes. It lies inside the controller, so the chip
needs no margin of its own for it. The hand-off views of release 1.1 are
built with ``make eco1-views`` into ``build/views-eco1``. Their LEF and
pin-order files are release 1.0's byte for byte, and their GDS, netlists
and SPEF carry the ECO's cells and wires.
