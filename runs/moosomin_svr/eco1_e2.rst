=================================================================
E2: the decision-enable ECO in make signoff, on release 1.0's T11
=================================================================

E2 is the ECO block of release 1.1, built by ``make signoff`` (step
so-eco1) from T11, the release 1.0 block of the same run, whose netlist is
byte for byte T10's. The stage ran on 11 threads over cores 4 to 14 and
took 26 min 45 s, from the patched sources to the picture. Its steps and
times, from the ends of their logs, are listed below.

==============================================  =========  ========================================
Step                                            Time       Result
==============================================  =========  ========================================
patched sources, synthesis of the patched RTL   1 min 43   36,582 cells (release 1.0: 36,512)
router DRC of the whole start database          3 min 04   351 markers
edit                                            1 min 23   10 cells, 48 filler cells removed, 7
                                                           placed again, 57 nets to route
window route, round 1                           12 min 09  0 markers after 2 repair steps
router DRC of the whole ECO database            2 min 24   355 markers, no new one between two
                                                           objects, 4 new on one net
final database, extraction, timing, GDS         6 min 17   setup and hold met in both modes
==============================================  =========  ========================================

The picture marks the ten new cells in the controller
(``eco1_e2.png``). The register, the inverter and the AO21 lie near the
bridge's read data and the CONTROL registers, the two flag gates beside
dec_valid and dec_mark, and the read-back decode beside the access_addr
registers.

.. image:: eco1_e2.png

1 Cells and routes
==================

Every cell was placed in a run of filler cells within 0.5 um of the mean
of its pins' cells, except the register (1.04 um), and took the fillers'
threshold voltage. The stage's report (``e2_edit.txt``) lists the cells, the
48 filler cells taken out and the 57 nets: 10 new, 26 whose pins changed and
21 with wires on M1 or M2 over a new cell.

.. code-block:: text

   eco1: 10 cells added, 48 fillers removed and 7 added, 57 nets to route
   pass 1 route, round 1: 57 nets to route (0 of them routed again as a whole), 57 windows, 661266 obstructions, 115556 cells kept
   pass 1 route, round 1: 0 markers after 2 repair steps (markers after each step: 339 128 0), 645 s

2 Router markers
================

The comparison of the whole-die checks (``e2_markers.txt``) found no new
marker between two objects, so the stage went on after its first round.

.. code-block:: text

   markers: 351 in the start database, 355 in the ECO database
   new between two objects: 0
   new on one net: 4
   removed: 0
     new on one net: Lef58EolKeepOut, net:eco1_control_access, (367.0920, 81.2930) - (367.0920, 81.3010) on Layer M3
     new on one net: Lef58EolKeepOut, net:eco1_control_access, (367.0920, 81.2930) - (367.1100, 81.3010) on Layer M3
     new on one net: Lef58EolKeepOut, net:eco1_control_access, (367.1100, 81.2930) - (367.1100, 81.3010) on Layer M3
     new on one net: Metal Spacing, net:eco1_control_access, (367.0920, 81.2930) - (367.1100, 81.3010) on Layer M3

The four new markers lie on one place of one new net, 12 nm from the check's
tile line at x = 367.080 um. The net's shapes there, read from
``eco_1.odb`` with OpenDB, are an M3 segment from (367.092, 81.267) to
(367.110, 81.324) um, 18 nm wide, and the M3 pads of a VIA34 (up to
y = 81.293) and a VIA23 (from y = 81.301). The markers stand in the 8 nm
between the two pads, which the segment fills at the full width of 18 nm.
This is the pattern of the check's false markers on T10
(``eco1_markers_t10.rst``), and no rule of the layer is broken there. The
sign-off command's routing check, which leaves out such false markers,
judges the whole ECO block (section 4).

3 Timing of the stage
=====================

The stage timed the ECO block on its own extraction at SS and FF in both
modes (``e2_summary.txt``).

.. code-block:: text

   func   setup  +23.6 ps at SS  hold   +2.0 ps at FF    +3.5 ps at SS
   shift  setup +737.1 ps at SS  hold   +4.9 ps at FF    +3.5 ps at SS

The worst hold path at FF is the new scan hop from the DEC_EN register
through release 1.0's hold buffer to ``broadcast.valid_delay[0]``, which
sits on a clock branch 37 ps later (``e2_worst_hold.txt``). The register
is an SLVT flop, since it took the threshold voltage of the fill that it
replaced, and its clock-to-output of 24.5 ps leaves +2.0 ps. The worst setup
path is release 1.0's, +23.6 ps at SS (``e2_worst_setup.txt``).

4 Sign-off and checks
=====================

The ECO block's sign-off (step so-eco1-signoff, ``e2_signoff.txt``) passed
every check with ``--record``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  routing      6 of 6 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 1952 s
   PASS  drc          3 of 3 items passed, 2210 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   SIGNOFF PASS moosomin_svr_eco1: 32 passed; not applicable: antenna, record

The frozen table found no change of release 1.0's ports, pins, pin order,
outline or placement, and the goals held the figures cells_added 10,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 57. The
sign-off counts no filler cell, as on the first trial, where an exception
for the filler cells failed because it matched no change. The equivalence
check proved the 2,641 registers of the final netlist equal to those of the
patched RTL's synthesis. The routing check, which runs the router's checker
on the whole database and leaves out the false markers at its tiles'
edges, found no marker, so the four new markers of section 2 are none. The
sign-off DRC ran its deck on 185 of the die's 923 windows with no
violation; whether a window held the ECO's cells was not read. Mutants
were 28 of 30 and 18 of 20 on the patched RTL, with release 1.0's four
survivors; none of the drawn mutants lies in the DEC_EN logic.

The release run on the same database gave ``SIGNOFF PASS
moosomin_svr_eco1: 33 passed; not applicable: antenna``
(``t11_release.txt``). The project's checks on the ECO block all passed:
``make eco1-views`` (every read-back, and the LEF and pin-order files equal
to release 1.0's byte for byte), ``make eco1-checks`` (``e2_checks.txt``)
and ``make eco1-gate`` (``e2_gate.txt``). The scan run found the new
register as flop 621 of chain 9, now 1,285 flops long, and flushed all 11
chains. The reset runs read CONTROL as 0x0000_0007 with the DEC_EN register
known after both resets and after the core reset alone, and 0x0000_000F
through the register reset alone, and the planted fault (the register's D
tied to 1) failed the core reset run as it must.

5 Before and after
==================

The table compares the sign-off figures of T11, release 1.0's block, with
those of E2, from the two runs' ``report.json``.

=====================================  ============  ============
Figure                                 T11 (1.0)     E2 (1.1)
=====================================  ============  ============
setup slack, func, SS (ps)             +24.0         +23.6
setup slack, func, TT (ps)             +244.0        +243.7
setup slack, func, FF (ps)             +288.8        +288.6
hold slack, func, SS (ps)              +3.4          +3.5
hold slack, func, TT (ps)              +5.2          +5.4
hold slack, func, FF (ps)              +4.6          +2.0
setup slack, shift, SS (ps)            +135.4        +135.9
setup slack, shift, TT (ps)            +418.6        +418.4
setup slack, shift, FF (ps)            +575.2        +555.5
hold slack, shift, SS (ps)             +3.4          +3.5
hold slack, shift, TT (ps)             +5.2          +5.4
hold slack, shift, FF (ps)             +4.6          +2.0
power (mW)                             156.89        156.89
static drop on VDD, VSS (%)            1.56, 1.53    1.56, 1.53
router markers (sign-off)              0             0
DRC violations on the windows drawn    0             0
placed cells                           41,553        41,563
registers                              2,640         2,641
wire length (um)                       264,140.0     264,468.9
vias                                   385,186       385,754
cells at synthesis                     36,493        36,563
coverage, lines and branches (%)       96.5, 94.0    99.8, 98.9
=====================================  ============  ============

The ECO moved setup by at most 0.4 ps in functional mode. Hold at FF
dropped from +4.6 to +2.0 ps on the new scan hop (section 3); every other
hold figure moved by 0.2 ps or less. The synthesis of the patched RTL came
out 70 cells larger than release 1.0's, but only the register and the
equivalence check read it; the layout carries the ten cells of the ECO.
Coverage rose because the patched bench writes CONTROL in every case.

6 Not checked
=============

- The sign-off DRC's sample of 185 windows was not read for whether it
  held the ECO's cells.
- The filler cells removed and placed again are counted by the edit's
  report only (48 out, 7 in), since the sign-off does not count fill.
- Hold at FF on the new scan hop is +2.0 ps, the thinnest margin of the
  block.
