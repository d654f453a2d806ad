======================================================================
B6 and T10: make signoff from a clean checkout, both levels signed off
======================================================================

Tools: ``make signoff`` in a fresh clone of 9b51756 with an empty build
folder, started at 05:38:13 UTC. The steps ran side by side as the Makefile
orders them: the tile on eight threads, the block's back end on eleven
threads over cores 4 to 14, the sign-off runs on four (tile) and eight
(block) threads. B6 is the tile and T10 the block of this run. The only
change of the flow against T9 is the ECO check's judgement of new markers
(9b51756, ``eco_guard_t9.rst``).

Timeline
========

The step logs (``build/signoff-steps``) give these times, in UTC.

================  ========  ========  ==========================================
Step              Started   Ended     Verdict
================  ========  ========  ==========================================
so-top-synth      05:38:13  05:40:14  PASS
so-units          05:38:13  05:41:50  PASS (unit and loop-latency benches)
so-formal         05:38:13  05:42:07  PASS (mutant equivalence proofs)
so-lane           05:38:13  06:06:53  PASS (tile to GDS and its views)
so-lane-signoff   06:06:53  06:28:05  PASS, SIGNOFF PASS svr_lane, 28 passed
so-top-finish     06:06:53  08:19:48  PASS (block to GDS, hold ECO in 1 pass)
so-views          08:19:48  08:21:53  PASS (views of both levels, read back)
so-checks         08:21:53  08:34:11  PASS (make checks on the final block)
so-gate           08:19:48  09:01:39  PASS (gate-level simulations)
so-top-signoff    08:21:53  09:09:44  FAIL: SIGNOFF FAIL moosomin_svr, 30
                                      passed, failed: faults
================  ========  ========  ==========================================

The block's stages took 2 min (synthesis), 5 min (floorplan to global
placement), 1 min (placement), 5 min (clock tree), 11 min (global route),
54 min (detailed route, 0 markers after iteration 6), 52 min (hold ECO) and
4 min (finish).

The block's sign-off failed in one group, faults, on one of its nine
items: the fault ``swapped_south_pins`` could not open
``build/moosomin_svr/place.odb``, because the sign-off command copies the
project without built files over 1 MB once the project is over 3 GB, and
that fault did not list the file among its needs. Every other group passed
(``t10_signoff_first.txt``). The fault now names the file (eb53cf9), and
``make top-signoff SIGNOFF_RECORD=--record`` ran the block's sign-off again
on the same databases (cores 0 to 6, seven jobs), beside the release run of
the block (cores 7 to 14, eight jobs). The ``--record`` run gave
``SIGNOFF PASS moosomin_svr: 31 passed; not applicable: frozen, antenna,
record`` and the ``--release`` run ``SIGNOFF PASS moosomin_svr: 32 passed;
not applicable: frozen, antenna`` (``t10_signoff.txt``), 10:34 and 10:22
UTC. Their figures equal those of the first run: setup +24.0 ps at SS,
hold +3.4 ps at SS and +4.6 ps at FF, 156.9 mW, 1.56 % static drop on VDD
and 1.53 % on VSS, 0 DRC on the deck's 185 windows, lvs 7 of 7 with the
wells item, mutants 28 of 30 and 18 of 20 with the four survivors that
``formal/`` proves equivalent in functional mode. So the block is signed
off from the databases of this clean run, though not within the one
``make signoff``: its sign-off step passed on the second run, after the
configuration change.

Tile (B6)
=========

``signoff run signoff/svr_lane.toml --record`` gave ``SIGNOFF PASS
svr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, record``, and ``--release`` on the same database gave ``SIGNOFF
PASS svr_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt,
levels`` (``../svr_lane/b6_signoff.txt``). Setup +7.9 ps at SS, hold +7.3 ps
at FF, insertion 195.6 ps and skew 10.7 ps at SS, 0.24 % static drop, 0
DRC, 17,623 cells, 65.1 % utilization, 7.74 mW. B6 differs from B5 in its
routing only (wire length 64,679 um against 64,682 um, setup 7.917 ps
against 7.886 ps, hold 7.309 ps against 7.347 ps), from the same inputs;
the tile's detailed route is not bit-exact between runs on this machine.

Block (T10)
===========

Global route ended with 0 overflow and setup +10.7 ps at SS and hold
+9.7 ps at FF on its estimates, equal to T9. Detailed route left 0 markers
(6,178, 513, 246, 2, 1, 1, 0 by iteration, ``t10_route_progress.txt``).

The ECO (``t10_eco_summary.txt``, ``t10_eco_pass1.txt``): pass 0 found hold
not met in both modes, -8.2 ps at FF and -25.6 ps at SS, setup +23.9 ps at
SS. Pass 1 inserted 135 hold buffers and routed 270 nets in their windows.
Round 1 left 28 markers against obstructions (1,299 s), and round 2 routed
the nets again with the 30 nets that blocked them as a whole, to 0 markers
(931 s). The router's check over the region found 263 markers before and
272 after; of the new ones, 2 lie between two objects in classes that the
region carried before the route (one end-of-line keep-out and one corner
spacing, on M3) and 7 lie on one net, so all 9 were listed and the stage
went on. Pass 1's extraction met hold in both modes: +4.6 ps at FF and
+3.4 ps at SS, setup +24.0 ps at SS.

The finish stage's report (``t10_final_summary.txt``, ``t10_final_clock.txt``):
setup +24.0 ps at SS, hold +4.6 ps at FF and +3.4 ps at SS, 0 router
markers, 41,553 controller cells, 4,991.1 um² of controller cell area,
17.6 % SLVT. Its block skew of 104.2 ps at SS takes each tile's own
latency as a range (early to late) added to the tile pin, which counts the
tile's inner skew twice over; ``make check-clocks``, which times every
register flat, reads 91.5 ps (below).

The worst setup path of clk_core at SS runs from ``mean_shift[1]`` to
``tracker.means.qm_operand[6]`` with +24.0 ps (``t10_worst_setup.txt``); the
worst max-delay path (clk_reg to clk_core) has +135.4 ps
(``t10_worst_max_delay.txt``). The worst hold path at FF runs from lane 7's
sum_out through hold buffer ``hold6640`` into ``tracker.c0_west[14]`` with
+4.6 ps (``t10_worst_hold.txt``).

Project checks on the final block
=================================

``make checks`` (step so-checks, ``t10_checks.txt``):

- Flat timing of both netlists with their SPEF: met in both modes at SS, TT
  and FF; setup +19.8 ps at SS (func), hold +0.9 ps at SS, +3.6 ps at TT,
  +1.5 ps at FF (func), +1.4 ps at FF (shift). All 426 hop lines (the
  hops between neighbour tiles and between the innermost tiles and the
  controller, at each corner and mode) pass on setup and hold slack. The
  controller still captures lane 7's sum_out 121.3 ps after its launch at
  SS, against the 40 ps that a tile allows its neighbours; the ECO's hold
  buffers carry that hop (+0.9 ps of hold at SS, flat).
- Clocks: tile pin spread 7.4 ps at SS and 5.7 ps at FF (at most 20), top
  share 228.6 to 236.3 ps at SS (at most 345), tile insertion 170.4 ps and
  tile skew 10.7 ps at SS, block insertion 486.2 ps and skew 91.5 ps at SS
  over 17,098 registers (at most 595 and 100; 357.7 and 55.9 at TT, 284.7
  and 36.5 at FF), clk_reg 206.1 ps and 19.1 ps, worst clock transition
  64.5 ps at SS, 59.3 at TT and 57.8 at FF over 21,833 pins (at most 100).
- Tile Liberty against flat timing: within 5.6 ps at SS, 4.4 ps at TT and
  3.1 ps at FF (clock-to-output), setup and hold arcs within 3.0 ps, and
  against the tile alone within 1.8 ps, every lookup inside the tables.
- SLVT share 24.5 % (tile) and 17.6 % (controller); tile utilization
  65.1 %; channels 3.98 to 4.03 um; wells: 0 of 3,528 merged n-wells
  without a tap.

Views and gate-level simulations
================================

``make views views-check`` (step so-views) built the views of both levels,
and all 75 read-backs passed; the sign-off's rebuilt group held the
committed pin-order files equal to the built ones (2 of 2).
``make -C tests/gate all`` (step so-gate) passed: four-state reset with
both resets and with each alone at its minimum length, and scan shift,
on the final netlists of both levels.

Not run or not checked
======================

- The two new markers between objects that the ECO listed are judged by
  the sign-off DRC on the final GDS, whose deck ran on 185 of the die's 923
  windows (the command's sample); whether a window covered them was not
  read.
- The block's drc notes 137,335 markers in 17 rules that stock blocks
  break too, which the command does not judge.
