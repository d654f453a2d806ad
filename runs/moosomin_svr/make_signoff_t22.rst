=====================================================================
B11 and T22: release 1.2 with the controller's corrections, make signoff
=====================================================================

Tools: a fresh clone of 5143378 with an empty build folder (``build`` a
link to a new folder under /var/cache) on the machine's 15 cores with the
Makefile's thread settings. The tile was built first by ``make so-lane``
(16:21 to 17:06 UTC). The clone then took ee4cebb (the controller's
corrections and the test ports' 10 ns bound in the block's flow) and built
the block's synthesis and back end by ``make so-top-finish``. After the
tests and documents had landed the clone took ba38ef0, and one ``make
signoff`` (from 19:59:12 UTC) ran every step. The build stages that it
found up to date by their content stamps (the tile, the block's synthesis
and its stages up to detailed route) were not run again. The lock was
reachable beside the clone, so both levels' sign-off runs compared it.
It ended at 22:13:02 UTC with ``make signoff: every step passed``.

By a slip in starting the block, two invocations of ``make so-top-finish``
ran side by side in the same build folder from 17:06 UTC, seven seconds
apart, through every stage of the block up to its hold ECO. The stages are
deterministic for the same inputs and thread count, so both wrote the same
databases, and detailed route ended with 0 violations. The ECO of both
then failed (section 2). ``make signoff`` ran the ECO again from the
routed database, alone, and every later stage.

=================  =====================  =====================================================
Step               End (UTC)              Verdict
=================  =====================  =====================================================
so-top-synth       19:59:13               PASS (up to date, built 16:26 to 16:28)
so-lane            19:59:15               PASS (up to date: tile B11, built 16:21 to 17:06)
so-units           20:18:25               PASS
so-formal          20:20:24               PASS
so-lane-signoff    20:31:46               PASS; SIGNOFF OPEN svr_lane, 28 passed, open: goals
so-top-finish      20:56:00               PASS (block T22: ECO and finish; earlier stages 17:06 to 19:15)
so-views           20:58:56               PASS
so-checks          21:16:40               PASS; no FAIL line
so-gate            21:52:57               PASS
so-top-signoff     22:13:02               PASS; SIGNOFF OPEN moosomin_svr, 29 passed, open: levels, goals
=================  =====================  =====================================================

1 Tile (B11)
============

The tile's sources are release 1.2's. Its only change is the hold floor of
the threshold-voltage ECO (5143378), now the routed tile's worst hold or
2 ps if that is larger. The stage started from -2.3 ps of setup at SS and
+3.4 ps of hold with a floor of +3.4 ps, and made B9's eight swaps
(``../svr_lane/b11_vt_eco.txt``) with hold left at +3.4 ps. The final
summary matches B9's line for line (17,842 cells, 2,153.4 um²).
The sign-off run with ``--record`` (``../svr_lane/b11_signoff.txt``):

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
           fail power_mw: 7.4767 (at most 7.35) [open: ...]
   SIGNOFF OPEN svr_lane (not signed off): 28 passed; open: goals; not applicable: frozen, macros, antenna, levels, record

Setup +1.162 ps at SS, hold +4.962 ps at FF, 7.4767 mW, lock 3 of 3: the
figures of B10. The tile's release run was not run this time. The layout
is B9's (``../svr_lane/b9_final.png``).

2 Block (T22) to GDS
====================

The stages' summaries are in ``t22_back_end.txt``.

- Tree stage: five delay buffers took the controller-to-tile gap at FF
  from 71.5 ps to 15.3 ps (T21: six); block skew 61.5 ps at SS and
  53.9 ps at FF by the stage's estimate, setup +12.9 ps at SS, hold
  +10.0 ps at FF.
- Global route: no overflow; setup +10.2 ps at SS, hold +10.0 ps at FF.
- Detailed route: 5,887, 481, 200, 2, 1, 1 and 0 violations after its
  iterations; wire length 265,576 um (T21: 264,337 um).
- Hold ECO, first attempt: both invocations ran it in one folder, each
  appending to the other's lists of nets. Round 1 of pass 1 left 15
  markers in each process, and the second process found the first one's
  list of nets taken up again, so the rule of b57acda gave 19 nets of the
  routed block their wires back. The ECO's hop buffers then shorted to
  those wires on M2 beside their pins (15 markers) in rounds 2 to 5, and
  the ECO stopped after its fifth round (``t22_eco.txt``).
- Hold ECO, alone (``t22_eco.txt``): pass 0 read setup +21.0 ps at SS and
  hold -2.6 ps at FF and -11.9 ps at SS, the worst on the hops out of the
  tiles. Pass 1 buffered 9 SRAM pins and 80 tile hops and routed 180 nets
  in windows: 15 markers after round 1 (1,348 s), whose 27 nets round 2
  routed with no marker (161 s); no net got its wire back. The check of
  the whole region found no new marker between two objects and five on
  one new hold net (M5, at (311.2, 99.6) um). After extraction hold read
  -0.2 ps at FF, so pass 2 buffered one SRAM pin and three hops, with 0
  markers after its second round. Then setup +21.1 ps at SS, hold +5.1 ps
  at FF and +10.2 ps at SS, no hop out of a tile under its 5 ps.
- Finish: 0 router markers, block skew 83.1 ps at SS and 43.8 ps at FF by
  the stage's own estimate, 42,389 controller cells, 5,053.5 um², SLVT
  18.6 % (T21: 41,746 cells, 15.9 %).

The layout is pictured in ``final_t22.png``.

3 Block sign-off
================

``signoff run signoff/moosomin_svr.toml --record`` (step so-top-signoff,
``t22_signoff.txt``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 544 s
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  mutants      2 of 2 items passed, 2980 s
   PASS  drc          3 of 3 items passed, 3429 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail power_mw: 144.82 (at most 141.2) [open: ...]
   PASS  faults       9 of 9 items passed, 994 s
   SIGNOFF OPEN moosomin_svr (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, record

Every group but the two open ones passed, as in T21. Setup +21.1 ps at SS
(worst path ``t22_worst_setup.txt``: from ``bus_qm[9]`` to lane 7's
coefficient input), hold +5.1 ps at FF and +10.2 ps at SS (worst path
``t22_worst_hold.txt``: from the orthonormalization's ``value[13]`` to
``bus_matrix[23]``). Static IR drop 0.60 % on VDD and 0.80 % on VSS (T21:
0.52 % and 0.63 %). Bench 16 of 16 with the new bench of the top, lines
99.75 % and branches 98.89 %, mutants 28 of 30 and 18 of 20, rebuilt 3 of
3, lock 3 of 3. The levels group is open because the tile is OPEN, and the
goals group on the power goal. Both stand in ``signoff/pending``. The
release run was not run on T22.

4 make checks
=============

Step so-checks printed no FAIL line (``t22_checks.txt``):

- flat timing at SS, TT and FF in both modes: setup +17.9 ps at SS in
  functional mode, hold +6.8 ps at SS, +9.3 ps at TT and +5.1 ps at FF;
  all 426 hop lines passed;
- the new item for the test ports in functional mode: setup +8,114.6 ps
  within 10 ns at SS, hold +22.7 ps at SS, +15.5 ps at TT and +9.7 ps at
  FF, over 17,358 endpoints (``scan_en`` 17,317, ``test_mode`` 41);
- tile Liberty against flat timing within 15 ps at every corner (worst
  6.1 ps, clock-to-output at SS on lane 7's ``sum_out[45]``; 3.0 ps on
  setup and hold arcs);
- clocks: block insertion 456.3 ps and skew 70.1 ps at SS (clk_core,
  17,136 registers), 338.3 and 48.5 ps at TT, 270.3 and 41.5 ps at FF;
  clk_reg skew 16.4 ps at SS; top's share at most 232.5 ps and spread
  4.1 ps at SS; tile insertion at most 175.1 ps and skew 25.6 ps; clock
  transition at most 89.9 ps at SS, at the clock gate of capture RAM 1;
- SLVT share: tile 25.6 %, controller 18.6 %; tile utilization 65.8 %,
  channels 3.98 to 4.03 um; n-wells to taps passed.

5 Gate level, proofs and unit benches
=====================================

Step so-gate (``t22_gate.txt``): 910 tile flops on 4 chains and 17,202
block flops on 11 chains traced (T21: 17,197; the settling count adds
five), the four-state reset runs of both final netlists, and the planted
DEC_EN fault, whose run failed as it must and was reported as caught. The
DEC_EN register is flop 49 of chain 9. Steps so-formal (the four proofs
and the stale-read fault, in parallel) and so-units (with the new unit
bench at 12, 14 and 16 lanes) passed.

6 Power
=======

Power by class from the two sign-off runs' power checks
(``t22_power_classes.txt``); the classes add up to the sign-off's figure.

=================================  ============  ============
Part                               T22 (mW)      T21 (mW)
=================================  ============  ============
16 tiles, each at its own run      119.627       119.627
controller cells                   12.790        12.644
SRAMs, Liberty                     0.402         0.402
SRAMs, counted (3 x 4 mW)          12.000        12.000
total                              144.819       144.672
=================================  ============  ============

The controller draws combinational logic 4.671 mW, registers 3.257,
clock-tree cells 3.133, clock gates 0.022, repair buffers 1.243 and hold
buffers 0.464 mW. Against T21 it draws 0.15 mW more, mostly in hold
buffers (2,888 against 2,424 cells) and logic. Which of the corrections'
cells or the two-pass ECO gave that was not separated.

7 Not run, and what stays open
==============================

- The release runs of B11 and T22 were not run.
- The block's stages up to detailed route ran twice side by side in one
  folder (above). The sign-off judged the final database and passed every
  group but the two open ones; the stages were not rebuilt alone.
- The power goals stay open at both levels.
