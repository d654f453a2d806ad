=================================================
svr_lane from synthesis to detailed placement
=================================================

1 Result
========

Run L9 places the full tile, 15,316 synthesized cells with 908 scan flops
and one clock gate, in a die of 31.968 x 112.320 um (1:3.51). Setup at SS
misses by 34.0 ps (TNS -364 ps over 13 endpoints), inside the 50 ps that
the placement stage allows. Every miss is the angle update of the phase
loop. Hold at FF reads -20.9 ps with ideal clocks, as the side-input budget
against an early neighbour asks, and is left to the repair after the tree.

The following figures come from ``make lane`` at run L9.

=========================  ==================
Figure                     L9
=========================  ==================
setup WNS, SS              -34.0 ps
setup TNS, SS              -364.3 ps
hold worst slack, FF       -20.9 ps
instances                  17,806
cell area                  2,071.3 um2
die area                   3,590.6 um2
utilization                63.1 % (58.0 % at the floorplan without taps)
SLVT share                 22.3 %
scan chains                4 x 227 flops
=========================  ==================

2 Synthesis script
==================

On the same RTL (L2 and L3), the flow's ABC area script, which maps with
ABC's delay-driven ``map``, gave 14,619 cells and -78.3 ps where the speed
script gave 18,037 cells and -204.7 ps. The area script is the default
since.

3 Scan enable in the flow
=========================

The flow leaves scan_en free, so that the shift paths get hold repair. At
the functional clock its 908 enable pins then became the worst path of the
timing-driven placer, whose virtual repair built a long serial chain of buffers
(L7, worst slack after global placement -988 ps). A false path from
scan_en stopped the stage, as it should:

.. code-block:: text

   Warning: There are 909 unconstrained endpoints.
     coef.phase_enable$_DFF_P_/SE
   Error: check_global_place.tcl, 11 check_setup is not clean

A multicycle of ten cycles (a shift period) from scan_en, in the flow's
constraints only, keeps the endpoints constrained. Global placement then
read -152.6 ps and the placed tile -34.0 ps (L9). Sign-off holds scan_en
constant in both modes and never times these paths.

4 Remaining path
================

The worst path runs from phase_from_inner[10] (the inner neighbour's valid
bit, input delay 170 ps) through 41 cells of the angle update to the angle
register (flops named derotation.address and theta_high after the wires
they drive, and theta_loop.theta). The valid bit alone takes 85 ps through
the port buffer and three fan-out buffers, and the three-term update takes
the rest:

.. code-block:: text

   170.0  170.0 v input external delay
     9.8  179.8 v phase_from_inner[10] (in)
    20.1  199.9 v input3648/Y (BUFx12f_ASAP7_75t_SL)
   ...
    12.8  970.8 ^ _21813_/Y (AOI21x1_ASAP7_75t_SL)
          970.8   data arrival time
          936.8   data required time
          -34.0   slack (VIOLATED)

Taking the valid bits of the neighbour terms out of the early carry-save
terms, or forming both cases and selecting late, would shorten it.

5 Not run
=========

Clock tree, routing and the hold repair are not run, so there is no
overflow, DRC, clock or hold figure after the tree.
