==========================================================
E1: first trial of the decision-enable ECO on T10's block
==========================================================

E1 ran the ECO stage's scripts by hand on T10's final database (release
1.0, the block of ``make signoff`` in a fresh clone of 9b51756), before the
stage had its make recipe. It added the ten cells of the Design
Specification, section 12.1, routed the 36 new and changed nets with the
window route of release 1.0's hold ECO (``flow/top/eco.tcl``, step route)
and ran the router's DRC over the whole die of the start and of the routed
database. The scripts ran on four threads beside the release run of the
same session, so the times are not those of ``make signoff``.

1 What the stage reported
=========================

The edit placed every cell in a run of filler cells within 0.5 um of the
mean of its pins' cells, except the register (1.04 um). It removed 48
filler cells and placed 7 again in the sites left over.

.. code-block:: text

   eco1: 10 cells added, 48 fillers removed and 7 added, 36 nets to route
   pass 1 route, round 1: 36 nets to route (0 of them routed again as a whole), 36 windows, 544877 obstructions, 94803 cells kept
   pass 1 route, round 1: 0 markers after 2 repair steps (markers after each step: 187 73 0), 1899 s
   die check: 351 markers, 388 s          (start database)
   die check: 352 markers, 233 s          (ECO database)

The comparison of the two whole-die checks
(``flow/eco1/compare_markers.py``) failed on one new marker:

.. code-block:: text

   markers: 351 in the start database, 352 in the ECO database
   new between two objects: 1
   new on one net: 0
   removed: 0
     new between two objects: Short, net:clknet_leaf_77_net1_regs net:net5540, (373.6210, 91.0260) - (374.6390, 91.0440) on Layer M2
   FAIL  new router markers between two objects: 1

2 Cause
=======

The new register was placed at (373.410, 90.990) um in a run of filler
cells, under an M2 wire of ``clknet_leaf_77_net1_regs`` (373.392 to
374.886 um at y = 91.035 um) that the start database routes over the fill
there. The window route reached the register's SE pin through a VIA23 at
(373.905, 91.035) um, whose M2 pad lies on that clock wire. In the window
the clock wire stood as an obstruction, and the router counted no marker,
so only the check of the whole die showed the short. The database shapes
of both nets, read with OpenDB, confirm it.

3 Fix
=====

- The edit now also routes again, as a whole, every net with a wire or via
  on M1 or M2 over a new cell, since such a wire stood over fill and now
  blocks the cell's pins. On T10, with E1's placement, these are 18
  nets, one of them ``clknet_leaf_77_net1_regs``. With the register's
  place in the chain changed as in section 4, they are 21, and 57 nets are
  routed in all (E2).
- The stage's make recipe runs the whole-die check after each round of the
  window route. The nets of a new marker between two objects go back to the
  router as a whole in the next round, and after the third round such a
  marker stops the stage.

The markers of the start database are the router's check itself, not the
layout: every one of the 351 lies within 36 nm of a line of its 3.99 um
tiles, as on T10's hold ECO region (``eco1_markers_t10.rst``).

4 Timing of the trial
=====================

The trial's database was also extracted and timed at SS and FF as the
stage does, short included. Setup was met (+23.6 ps at SS), but hold at FF
was −11.5 ps, and −6.4 ps at SS, on one path: the new register, placed
after release 1.0's hold buffer between track_enable and
``broadcast.valid_delay[0]``, drove that register's SI directly, and the
latter sits on a clock branch 37 ps later. The edit now puts the new
register before the hold buffer, on CONTROL's gated clock like
track_enable, and moves the buffer's input to the new register's QN, so the
buffer still covers the late branch.

Two later trials of the fixed scripts (the 57 nets) were stopped in their
window route by a memory guard, because the release run of the same session
needed the memory, and no figure came from them. E2 is the first run of
the fixed stage (``eco1_e2.rst``).
