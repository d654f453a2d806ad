=======================================================================
B7, T11 and E2: make signoff from a clean checkout, release 1.0 and 1.1
=======================================================================

Tools: ``make signoff`` in a fresh clone with an empty build folder
(``build`` a link to a new folder under /var/cache), on the machine's 15
cores with the Makefile's thread settings. B7 is the tile, T11 release
1.0's block and E2 the ECO block of release 1.1.

The clone was made at 5922e77, which differs from release 1.0 (eb53cf9)
only in the copied lock of the ECO block's limits, and ``make signoff``
started there at 13:40:27 UTC, while release 1.1's scripts were written. It
built both levels to GDS (step so-top-finish ended at 16:41:53) and was then
stopped, as it held no ECO steps. The clone was brought to a89011b with
``git pull --ff-only``, and ``make signoff`` ran again at 16:42:19. The
tile's and the block's stages were up to date by their content stamps,
since no script, constraint or source of release 1.0 changed between the
two commits, so no stage was redone; the units and the proofs of
``formal/`` were up to date by their make targets. Every other step ran in
the second invocation.

Timeline
========

The step logs (``build/signoff-steps``) give these times, in UTC. The
first two rows are the first invocation's.

================  ========  ========  ==========================================
Step              Started   Ended     Verdict
================  ========  ========  ==========================================
so-lane           13:40:27  14:08:29  PASS (tile to GDS and its views)
so-top-finish     14:08:29  16:41:53  PASS (block to GDS, hold ECO in 1 pass)
so-lane-signoff   16:42:22  17:03:46  PASS, SIGNOFF PASS svr_lane, 28 passed
so-views          16:42:27  16:45:47  PASS (views of both levels, read back)
so-eco1           16:42:27  17:09:12  PASS (ECO stage, ``eco1_e2.rst``)
so-eco1-views     17:09:12  17:18:55  PASS (views of the ECO block, read back)
so-checks         17:09:12  17:27:11  PASS (make checks on T11)
so-eco1-checks    17:27:11  17:40:05  PASS (make checks on E2)
so-gate           17:09:12  17:56:05  PASS (gate-level runs of B7 and T11)
so-top-signoff    17:09:12  18:01:38  PASS, SIGNOFF PASS moosomin_svr, 31
                                      passed
so-eco1-gate      17:56:05  18:33:50  PASS (gate-level runs of E2, fault caught)
so-eco1-signoff   18:01:38  18:38:50  PASS, SIGNOFF PASS moosomin_svr_eco1, 32
                                      passed
================  ========  ========  ==========================================

The block's stages in the first invocation took as long as T10's, a few
minutes more in detailed route and the hold ECO, which shared the machine
with the trials of the ECO scripts. The hold ECO ran as on T10: 135
buffers in one pass, 28 markers after its first round of the window route
and 0 after the second, and the same 9 new markers listed, which
``eco1_markers_t10.rst`` shows to be the check's own.

B7 and T11
==========

B7's netlist and T11's netlist are byte for byte those of B6 and T10
(``final.v`` of both levels compared by checksum), and T11's final
summary equals T10's line for line. The sign-off runs gave:

.. code-block:: text

   SIGNOFF PASS svr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS moosomin_svr: 31 passed; not applicable: frozen, antenna, record

Every figure of T11's sign-off equals T10's to the digit given: setup
+24.0 ps at SS, hold +3.4 ps at SS and +4.6 ps at FF, 156.89 mW, 1.56 %
static drop on VDD, 0 router and 0 DRC markers, mutants 28 of 30 and 18 of
20 with the same four survivors. So release 1.0 is signed off within one
``make signoff`` from a clean checkout, the item that release 1.0's run
left open. The --record runs wrote the figures to ``runs/signoff.csv``;
power moved in the last digit (156.887 for 156.888 mW, 7.73782 for 7.73786
mW on the tile).

The checks on T11 passed as on T10: flat setup +19.8 ps at SS, flat hold
+0.9 ps at SS, +3.6 ps at TT and +1.5 ps at FF, block insertion 486.2 ps
and skew 91.5 ps at SS, every chain flushed and every reset run passed.

E2
==

The ECO stage, its sign-off and its checks are recorded in
``eco1_e2.rst``. In short: ten cells added in the fill and none of release
1.0's moved, 57 nets routed again in windows with 0 markers in one round,
no new marker between two objects in the router's check of the whole die,
setup +23.6 ps at SS and hold +2.0 ps at FF at sign-off, and ``SIGNOFF PASS
moosomin_svr_eco1: 32 passed`` with ``--record``.

The target's tally
==================

Every one of the 15 steps ended with PASS, but ``make signoff`` exited 1:

.. code-block:: text

   make signoff: failed steps:
   build/signoff-steps/so-eco1-gate.log

The tally after the steps looked for any line that starts with FAIL in
the step logs, and the gate-level step of the ECO block ends with its
planted fault, whose caught run prints such a line:

.. code-block:: text

   FAIL  read of CONTROL after the core reset, DEC_EN clear after 5 clk_reg cycles gives 0000000f, expected 00000007 under mask ffffffff
   PASS  the core reset alone fails on an ECO block whose DEC_EN flop ignores the reset

119b979 counts only the steps' verdict lines (``FAIL  so-...``). On this
run's logs that tally finds none, and on a folder with a step's FAIL
verdict it lists the step. The run was not repeated after the fix.

Release runs
============

After the run, the sign-off command's release runs ran in the same clone on
the same databases, the lane's on four cores while the ECO's sign-off ran,
and the two blocks' side by side with each other and with a trial of the
test command (``t11_release.txt``):

.. code-block:: text

   SIGNOFF PASS svr_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS moosomin_svr: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS moosomin_svr_eco1: 33 passed; not applicable: antenna

Each record check compared the run's figures with ``runs/signoff.csv`` as
the ``--record`` runs of ``make signoff`` wrote it.

