=====================================================================
B8 and T12 to T15: make signoff of release 1.2 from a clean checkout
=====================================================================

Tools: ``make signoff`` in a fresh clone of ec0c138 with an empty build
folder (``build`` a link to a new folder under /var/cache), started at
06:03:21 UTC on the machine's 15 cores with the Makefile's thread settings.
B8 is the tile and T12 to T15 are the block's back ends of this clone. The
block's back end failed three times, each time the fix was committed, the
clone was brought to the new commit with ``git pull --ff-only``, and ``make
signoff`` ran again in the same build folder. Stages are redone when the
content of their inputs changes, so B8 and the block's stages up to the
clock tree were built once, and each later invocation redid the block from
the stage whose script changed.

=========  ========  ===========================================  =============================================
Run        Commit    Change                                       End
=========  ========  ===========================================  =============================================
B8         ec0c138   tile of release 1.2, to GDS and its views    signed off except its power goal (below)
T12        ec0c138   block of release 1.2                         stopped in detailed routing (07:13)
T13        d297d11   global route: slews repaired with a margin   stopped when global route ended (07:30)
T14        8b389e8   global route: setup repaired once more       hold ECO failed after three passes (09:37)
T15        c607160   ECO: SRAM data pins buffered first           GDS; sign-off, checks and gate runs failed
=========  ========  ===========================================  =============================================

1 Tile (B8)
===========

B8 repeats trial P6 (the four gated slices of the coefficient bus and BUFx4
leaf buffers): its final summary equals P6's line for line (no setup miss at SS, hold +8.1 ps at FF, insertion 209.2/115.5 ps and skew
24.4/17.9 ps at SS/FF, 17,720 cells, 2,143.0 um², SLVT 27.4%, no router
marker). The sign-off run with ``--record`` (step so-lane-signoff) gave:

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
           fail power_mw: 7.486 (at most 7.35) [open: ...]
   SIGNOFF OPEN svr_lane (not signed off): 27 passed; open: goals; not applicable: lock, frozen, macros, antenna, levels, record

Every group but the power goal passed: setup +8.5 ps at SS, hold +9.2 ps at
FF, 7.486 mW, 0.22% static drop, 0 DRC, mutants and faults. The lock group
found no lock beside the clone and was not applicable there. The lock was
compared in the project's own folder instead (``signoff lock``: LOCK PASS,
0 of 32 locked files missing or changed, and ``signoff run --only lock`` at
both levels, 3 of 3 items each, at 8b389e8). The release run on the same
database failed on the goal alone (``SIGNOFF FAIL svr_lane: 28 passed;
failed: goals``), with its record group comparing 15 of 15 figures with
``runs/signoff.csv`` (``../svr_lane/b8_signoff.txt``). The layout is
pictured in ``../svr_lane/b8_final.png``.

2 T12: setup lost at global route
=================================

T12's tree stage met setup (+10.6 ps at SS) and hold (+10.0 ps at FF), with
a block skew of 72.8 ps at SS. At global route its setup read -119.8 ps
before repair, and the resizer took it only to -83.7 ps (TNS -7,595 ps),
mostly by 1,086 threshold-voltage swaps. The worst paths ran from the
register ``mean_shift[0]`` into the tracker's means, through the net of a
BUFx24 placement buffer with 49 loads spread over 46 x 19 um. Its routed
guides held 247 um of wire, 122 um of it on M2, and the wire to the far
buffer ``place4683`` took 101.8 ps at a slew of 306 ps. After the stage the
net's far pins read up to 350 ps against the 320 ps limit
(``t12_global_route.txt``). Repair design had found no slew over the limit
before timing repair, so nothing rebuffered the net. C4, the same flow on
P3's tile views, had read -93.5 ps before repair there and +10.0 ps after
it, so the repair's outcome on these paths depends on small differences
of placement. T12 was stopped in detailed routing, since the hold ECO
stops on any setup miss at SS.

Global route now repairs slews to 80% of the limit before the timing
repair, and again after it (d297d11).

3 T13: a scan input's long wire
===============================

With the margin, repair design buffered 6 nets (9 buffers), the timing
repair then reached +10.1 ps with 185 buffers, and the second slew repair
found one more pin and added one buffer. After hold repair and the last
legalization the worst path was the scan input ``scan_in[4]`` to lane 15's
``scan_in[0]`` at -18.7 ps, over about 290 um of wire from the port near the
controller to the east end, whose last segment from ``wire8276`` at
(554.9, 119.9) to ``place5630`` at (611.4, 3.8) took 138.8 ps
(``t13_global_route.txt``). The legalization after hold repair moved one
cell by 31.9 um. The message of commit 8b389e8 names that move as the cause
on this path, which was not checked: ``place5630`` stood at the same place
at the tree stage, and ``wire8071`` and ``wire8276`` (RVT BUFx16f) came in
at this stage, one of them probably from the second slew repair, whose
buffer was not traced. T13 was stopped as its detailed routing began.

Global route now repairs setup once more on the rerouted nets after the
last legalization (8b389e8).

4 T14: one SRAM pin short of hold in the ECO
============================================

T14's global route ended at +10.1 ps setup at SS and +10.0 ps hold at FF,
with no overflow (the last setup repair took the worst slack from -18.7 to
+10.1 ps with one buffer added and one removed, nine cells resized and six
pin swaps). Detailed
routing ended with 0 markers after its third optimization iteration. The
hold ECO's extraction read setup +27.7 ps at SS and hold -6.5 ps at FF and
-17.2 ps at SS, and its first pass added 116 cells, routed in two rounds of
windows with no new marker. Capture RAM 0's data pin ``wd_in[37]`` then
stayed at -0.006 ps at FF through passes 2 and 3, so the stage stopped
with hold not met after three passes (``t14_eco.txt``).

On pass 3's database with pass 3's extraction, ``repair_timing -hold
-hold_margin 5`` found the one endpoint, changed no cell, and reported the
worst hold slack as +5.2 ps elsewhere. After the call the same path read
+15.7 ps, because the load of the driving flop's net had gone from 8.4 to
16.3 fF: the resizer had replaced the extracted parasitics of a net that it
only tried with its own estimate. The ECO's repair now puts a BUFx2 at each
SRAM data pin that is short of the margin before the resizer runs
(c607160); on pass 3's database that buffer gives +9.7 ps by estimate. The
same drift between the resizer's parasitics and the extracted ones is the
likely cause of the failed threshold-voltage recovery of trial P6
(``power_trials_r12.rst``), which was not checked.

5 T15: the block of release 1.2
===============================

T15 is T14's tree, global route and detailed route with the new hold ECO,
which ran from 09:48:51 to 10:47:18 UTC. Its first pass buffered 12 SRAM
data pins before the resizer, which added 108 hold buffers, and the 120 new
cells were routed in two rounds of windows with no new marker. After that
pass's extraction the ECO read:

.. code-block:: text

   pass 1 func   setup  +26.4 ps at SS  hold   +3.7 ps at FF    +1.3 ps at SS  hold met, setup met
   pass 1 shift  setup +761.3 ps at SS  hold   +3.7 ps at FF    +1.3 ps at SS  hold met, setup met

The finish stage's summary gives insertion 436.7/257.9 ps and block skew
97.3/44.2 ps at SS/FF, 41,779 controller cells of 5,018.1 um², SLVT 16.0%
and no router marker. The layout is pictured in ``final_t15.png``.

6 Project checks on T15
=======================

``make checks`` (step so-checks) failed on two checks (``t15_checks.txt``).

The clock transition at the SRAM clock gates reads 207.7 and 201.4 ps at
SS at the two capture RAMs' gate outputs and 143.6 ps at the history RAM's,
against the specification's 100 ps, with 151 to 157 ps at the capture
macros' clock pins (131.0 ps worst at TT, 90.3 ps at FF). Each gate is an
ICGx1 that the tree stage sets aside and joins to the nearest register
leaf once the tree is built, so neither the tree builder nor repair design
sized it or buffered its output for the macro's clock pin and the wire to
it. The gate needs a stronger cell, or a buffer, sized when it is joined.

Flat hold at SS fails on the hop from lanes 7 and 8's ``sum_out`` to the
controller's ``tracker.c0_west`` and ``c0_east``: -2.0 ps (two endpoints)
and -0.4 ps, where release 1.1 had +0.9 ps. The hold ECO read +1.3 ps at SS
on the block with the tile's views, and flat timing reads these hops about
3 ps worse. The tiles' BUFx4 leaves make lane 7's launch later at SS (its
``sum_out`` flop's clock arrives at 342.7 ps), which the trees' balance at
FF does not follow. Hold at FF (+0.4 ps) and TT (+0.1 ps) passes, with
little to spare. The ECO's hold margin at SS needs to cover the flat
reading on these hops.

Every other check passed: flat setup +26.4 ps at SS, block insertion 467.0
ps and skew 84.1 ps at SS, tile pin spread 9.2 ps, SLVT 27.4% (tile) and
16.0% (controller), utilization and channels, the tile's Liberty against
flat timing at every corner, and the n-wells.

7 Gate-level runs
=================

``make -C tests/gate all fault-dec-en`` (step so-gate) traced every scan
chain (910 tile flops on four chains, 17,197 block flops on eleven, the
DEC_EN flop as flop 121 of chain 9) and passed the block's four-state reset
runs, with each reset alone, and the planted DEC_EN fault. The tile's reset
runs failed:

.. code-block:: text

   FAIL  tile control outputs unknown in 100 of 100 cycles after reset, first at cycle 0
   FAIL  tile control outputs known in 0 of 100 cycles after the reset in traffic

The control field ``coef_out[150:140]`` sits in the gated slices of the
coefficient bus. Each slice loads when its input differs from what its
flops hold, and those flops have no reset, so in a four-state simulation
the comparison with unknown flops is unknown, the gate's latch stays
unknown and the slice never loads. On silicon the comparison resolves in
the first cycle, and the block-level runs pass because the block's own
outputs do not carry the field. The gate has to open during reset (the
register loaded in every cycle before release 1.2, so loading during reset
keeps the function), or the check has to be shown wrong.

8 Block sign-off
================

The block's sign-off with ``--record`` (step so-top-signoff, 10:49:38 to
11:41:28 UTC) gave (``t15_signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL moosomin_svr (not signed off): 28 passed; failed: faults; open: levels, goals; not applicable: frozen, antenna, record

Setup +26.4 ps at SS and hold +1.3 ps at SS and +3.7 ps at FF in both modes
(slack, 42 of 42), 144.73 mW, 0 DRC, lvs 7 of 7, mutants 2 of 2, and the
rebuilt group (pin files and abstract against release 1.1's, 3 of 3)
passed. The faults group failed because two of its planted faults run
``make check-clocks``, which fails on the clean design from the SRAM gates'
clock transition (section 6). The levels item is open because the tile's
report says OPEN, and the goals item on the power goal. The block's release
run was not started: it would fail on the same items, and the session's time
was spent.

The ``--record`` runs wrote B8's and T15's figures to ``runs/signoff.csv``
in the clone. That file is not committed, since release 1.2 is not signed
off, so the head's file still holds release 1.1's figures.

9 Power
=======

``runs/moosomin_svr/compare_r11_r12.rst`` gives releases 1.1 and 1.2 side
by side, generated by ``flow/power/release_compare.py``. By class, the
block falls from 156.89 to 144.73 mW (-12.16 mW, -7.7%): the SRAMs' own
power from 8.46 to 0.40 mW and the sixteen tiles from 123.81 to 119.78 mW,
while the controller stays at 12.55 mW (12.63). The tile falls from 7.738
to 7.486 mW: registers -0.167, clock tree -0.134 and repair buffers -0.060
mW, against +0.102 mW of combinational logic.

10 Not run or not checked
=========================

The block's release run was not started, and no second clean run followed
the last fix. The cause given in 8b389e8's message for T13's path was not
checked (section 3). The DEC_EN flop's hop was not read out of flat timing
on its own. Glitch power and power at SS and FF were not measured.
