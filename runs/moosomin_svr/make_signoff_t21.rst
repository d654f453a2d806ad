==========================================================================
B10 and T21: release 1.2's make signoff from a clean checkout, every step
==========================================================================

Tools: ``make signoff`` in a fresh clone of 6f43778 with an empty build
folder (``build`` a link to a new folder under /var/cache), started at
23:43:29 UTC and run once, without a stop or a second invocation, on the
machine's 15 cores with the Makefile's thread settings. The lock was
reachable beside the clone for the whole run, so both levels' sign-off runs
compared it. The target ended at 03:14:45 UTC (3 h 31 min) with ``make
signoff: every step passed``. The release runs at both levels followed on
the same databases, in the same clone (sections 1 and 7).

=================  =====================  =====================================================
Step               End (UTC)              Verdict
=================  =====================  =====================================================
so-top-synth       23:45:18               PASS
so-formal          23:45:32               PASS
so-units           23:51:29               PASS
so-lane            00:13:44               PASS (tile B10 to GDS and views)
so-lane-signoff    00:42:19               PASS; SIGNOFF OPEN svr_lane, 28 passed, open: goals
so-top-finish      02:26:04               PASS (block T21 to GDS)
so-views           02:27:52               PASS
so-checks          02:39:55               PASS; no FAIL line
so-gate            03:05:16               PASS
so-top-signoff     03:14:45               PASS; SIGNOFF OPEN moosomin_svr, 29 passed, open: levels, goals
=================  =====================  =====================================================

The head differs from T19's commit by the tree stage's stop at the balance
at FF (39713ae), the grid halo of the SRAMs (c386a9c) and the hold ECO's
rule for a net that a marker names twice (b57acda), besides records.

1 Tile (B10)
============

The tile was built from synthesis to GDS in 30 minutes. Its final netlist
is byte for byte B9's (the same MD5 sum as the final netlists of the
second make signoff and of T20's build folder), so B10 is B9 built again.
The sign-off run with ``--record`` (``../svr_lane/b10_signoff.txt``):

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
           fail power_mw: 7.4767 (at most 7.35) [open: ...]
   SIGNOFF OPEN svr_lane (not signed off): 28 passed; open: goals; not applicable: frozen, macros, antenna, levels, record

Setup +1.162 ps at SS, hold +4.962 ps, 7.4767 mW. The release run on the
same database (``../svr_lane/b10_release.txt``, 00:42 to 01:11 UTC):
``SIGNOFF FAIL svr_lane (not signed off): 29 passed; failed: goals``, with
its record group comparing 15 of 15 figures. The worst paths of the
sign-off's timing are in ``../svr_lane/b10_worst_setup.txt`` (from
``phase_from_inner[6]`` to the derotation's address register, +1.2 ps at
SS) and ``../svr_lane/b10_worst_hold.txt`` (``sum_in[17]`` to
``sum_out[17]``, +5.0 ps at FF). The layout is B9's
(``../svr_lane/b9_final.png``).

2 Block (T21) to GDS
====================

The block was built from its synthesis on (``t21_back_end.txt``).

- Tree stage: the tile registers were 100.7 ps after the controller's at
  FF, and six delay buffers took the gap to +10.4 ps, as in T20; block skew
  73.5 ps at SS and 39.8 ps at FF by the stage's estimate, setup +12.2 ps
  at SS, hold +9.4 ps at FF.
- Global route: no overflow; the busiest layers are M2 (19.7 % of its
  resource) and M3 (16.6 %); setup +10.2 ps at SS, hold +10.0 ps at FF.
- Detailed route: 518, 190 and 0 violations after its iterations, 45 min
  on 11 threads; wire length 264,337 um.
- Hold ECO (``t21_eco.txt``): pass 0 read setup +38.5 ps at SS and hold
  -7.2 ps at FF and -16.8 ps at SS, the worst on the hops out of the
  tiles. Pass 1 added or moved 152 cells and routed 297 nets in windows:
  33 markers after round 1 (1,244 s), whose 42 nets (those the markers
  name and those that block them) round 2 routed with no marker left
  (872 s). No net was taken up again as a whole, so the rule of b57acda
  (a net named twice gets its routed wire back) did not come into play in
  this run. The router's check of the whole region read 238 markers before
  the ECO's route and 238 after, with no new marker between two objects and
  none on one net. After extraction: setup +28.5 ps at SS, hold +5.1 ps at
  FF and +5.7 ps at SS, no hop out of a tile under its 5 ps.
- Finish: 0 router markers, block skew 97.0 ps at SS by the stage's own
  estimate (the project's clock check reads 83.9 ps, section 4), 41,746
  controller cells, 5,009.3 um², SLVT 15.9 %.

The layout is pictured in ``final_t21.png``.

3 Block sign-off
================

``signoff run signoff/moosomin_svr.toml --record`` (step so-top-signoff,
``t21_signoff.txt``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1186 s
   PASS  mutants      2 of 2 items passed, 2126 s
   PASS  drc          3 of 3 items passed, 2324 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail svr_lane: build/signoff/svr_lane/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        1 of 2 items passed, 0 s
           fail power_mw: 144.67 (at most 141.2) [open: ...]
   PASS  faults       9 of 9 items passed, 471 s
   SIGNOFF OPEN moosomin_svr (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, record

Every group but the two open ones passed. What changed against T19's
sign-off (27 passed; failed ir and faults):

- Static IR drop 0.52 % on VDD (at the east capture RAM) and 0.63 % on VSS
  (at a register leaf buffer at (408.8, 118.5) um, above the history RAM),
  against 2.62 % and 3.18 % at the rows above the history RAM in T19 and
  2.51 % and 3.07 % in T20: the SRAMs' grid halo of 0.25 um above and below
  the macros gives those rows' rails their via stacks to the straps
  (c386a9c).
- The planted-fault group passed 9 of 9: the project commands that it runs
  on the clean design (``make checks`` among them) passed, where T19's
  failed on block skew and flat hold.
- Setup +28.5 ps at SS (worst path ``t21_worst_setup.txt``: from
  ``bus_qm[9]`` to lane 7's ``coef_in[139]``), hold +5.1 ps at FF (worst
  path ``t21_worst_hold.txt``: from ``capture.field_east[31]`` to the east
  capture RAM's data pin), slack 42 of 42.

The levels group is open because the tile's sign-off is OPEN on its power
goal, and the goals group on the block's power goal, 144.67 mW against
141.2 mW. Both are listed in ``signoff/pending``.

4 make checks
=============

Step so-checks printed no FAIL line (``t21_checks.txt``):

- flat timing at SS, TT and FF in both modes: setup +25.1 ps at SS in
  functional mode, hold +2.4 ps at SS, +5.1 ps at TT and +3.6 ps at FF; the
  hold of every hop between tiles and between the tiles and the controller
  passed (426 hop lines);
- tile Liberty against flat timing within 15 ps at every corner (worst
  3.0 ps at SS on ``g_lane[15].u_lane/scan_in[3]``);
- clocks: block insertion 467.2 ps and skew 83.9 ps at SS (clk_core, 17,131
  registers), 342.3 and 51.8 ps at TT, 272.9 and 34.9 ps at FF; clk_reg
  skew 26.0 ps at SS; top's share at most 234.0 ps and spread 10.7 ps at
  SS; tile insertion at most 175.1 ps and skew 25.6 ps at SS; clock
  transition at most 91.0 ps at SS, at the west capture RAM's clock gate;
- SLVT share: tile 25.6 %, controller 15.9 %; tile utilization 65.8 %,
  channels 3.98 to 4.03 um; n-wells to taps passed.

5 Gate level, proofs and unit benches
=====================================

Step so-gate (``t21_gate.txt``): the tile's and the block's scan chains
traced (910 tile flops on 4 chains; 17,197 block flops on 11 chains), the
four-state reset runs of both final netlists (both resets and each reset
alone) and the planted DEC_EN fault, which failed its run as it must and
was reported as caught. The DEC_EN register is flop 145 of chain 9; its
scan hop (from ``bridge_core.core_rdata[8]``) has +18.6 ps of hold at FF,
+28.4 ps at TT and +47.3 ps at SS in both modes, read from the block
sign-off's timing tables (``timing/<mode>/<corner>/sta.tsv``). Steps
so-formal and so-units passed.

6 Power
=======

Power by class from the two sign-off runs' power checks
(``t21_power_classes.txt``, ``flow/power/power.mk power-classes``):

=================================  ============  ============
Part                               T21 (mW)      T19 (mW)
=================================  ============  ============
16 tiles, each at its own run      119.627       119.627
controller cells                   12.644        12.554
SRAMs, Liberty                     0.402         0.402
SRAMs, counted (3 x 4 mW)          12.000        12.000
total                              144.672       144.582
=================================  ============  ============

The controller's figure is its combinational logic 4.552 mW, registers
3.268, clock-tree cells 3.139, clock gates 0.025, repair buffers 1.285 and
hold buffers 0.376 mW. Against T19 the controller draws 0.09 mW more,
almost all in hold buffers (2,424 against 2,025 cells); T19's ECO had
added its buffers on a tree with a seventh delay buffer. The tile is B9's,
7.4767 mW. The before-and-after table of releases 1.1 and 1.2 is
``compare_r11_r12.rst``, made from this run's build folder.

7 Block release run
===================

``signoff run signoff/moosomin_svr.toml -D top_build=build/moosomin_svr
--release`` on T21's database (``t21_release.txt``, 03:15 to 04:08 UTC):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail svr_lane: build/signoff/svr_lane/report.json says OPEN [open: listed at the block's level]
   FAIL  goals        1 of 2 items passed, 0 s
           fail power_mw: 144.67 (at most 141.2) [open: ...]
   PASS  faults       9 of 9 items passed, 1125 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL moosomin_svr (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, antenna

A release run lets nothing stay open, so the two open groups fail; every
other group passed, and the record group compared the 16 figures with
those that the run with ``--record`` had written in the clone.

8 Open
======

- The power goals: tile 7.4767 mW against 7.35 mW and block 144.67 mW
  against 141.2 mW; both stand in ``signoff/pending``, so both levels'
  sign-off runs are OPEN and their release runs fail on the goals alone.
- The ECO's rule for a net named twice (b57acda) did not come into play in
  this run, so it has still run only by hand (on T20's stopped ECO).
- Both sign-off runs with ``--record`` wrote their figures to the clone's
  ``runs/signoff.csv``. Those figures are not in the repository's copy,
  which keeps release 1.1's, the signed-off release, since release 1.2 is
  not signed off.
