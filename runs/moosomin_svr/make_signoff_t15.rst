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
T15        c607160   ECO: SRAM data pins buffered first           see section 5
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

5 T15
=====

T15 started at 09:48:51 UTC at c607160, from the hold ECO on T14's routed
database. In its first pass the new step buffered 12 SRAM data pins before
the resizer ran.
