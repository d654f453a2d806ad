=================================================================
T10: the hold ECO's router markers judged against the drawn metal
=================================================================

T10's hold ECO (pass 1) ran the router's DRC over the region of its
windows before and after the window route. It found 263 markers before
the route, in a block that detailed route had left with 0 markers, and
272 after. Of the 9 new ones it listed and left to the sign-off DRC, 2
lie between two nets on M3 and 7 on one net. This record judges the 263
and the 9 from the drawn layout of release 1.0, the technology LEF and
the ASAP7 design rule manual. No router, ``check_drc`` or DRC deck was run.

1 What was read
===============

The stage's own lines for the new markers (``t10_eco_summary.txt``) are
these:

.. code-block:: text

   pass 1 check: 263 markers in 1 regions before the route, 272 after; new between two objects: 0 in a class not there before, 2 in a class there before; 7 new on one net
     new, class there before (listed): Lef58EolKeepOut, net:net3582 net:clknet_2_2__leaf_tracker.frame.accumulate_clk, (334.1700, 83.7950) - (334.1880, 83.7950) on Layer M3
     new, class there before (listed): Corner Spacing, net:_11072_ net:net5202, (363.0780, 68.1710) - (363.0960, 68.1790) on Layer M3
     new on one net (listed): Metal Spacing, net:net7993, (375.0720, 95.7950) - (375.0960, 95.7970) on Layer M5
     new on one net (listed): Min Width, net:tracker.sum_west\[97\], (294.3720, 107.7380) - (294.3900, 107.7550) on Layer M3

The inputs were T10's build folder and its sign-off run, read only:

- ``eco_check_before_1.rpt``, ``eco_check_after_1.rpt``, ``eco_regions_1.txt``
  and the logs ``eco_check_1_2.log`` and ``eco_extract_1_2.log``.
- ``eco_placed_1.odb``, ``route.odb`` and ``final.odb``, read with OpenDB in
  ``openroad -python`` (two threads on cores 0 to 3). Every wire was decoded
  into segments, via boxes and patches, with supply wires, ports, cell pins
  and obstructions, and the shapes within 150 nm of each marker were kept.
- ``final.gds`` and the sign-off run's window clips (``drc/window*.gds``),
  read with KLayout's Python module, layers 30/0 (M3) and 50/0 (M5).
- The sign-off run's ``report.json`` and ``drc/violations.txt``.
- ``asap7_tech_1x_201209.lef`` (M2, M3 and M5, and vias VIA23 to VIA56) and
  the ASAP7 design rule manual, tables 3.12.1 (M1 to M3) and 3.14.1 (M4 and
  M5).

The excerpts are ``t10_markers_tiles.txt`` (every marker against the check's
tiles and the merged metal of its nets), ``t10_markers_shapes.txt`` (the
shapes at the new markers) and ``t10_markers_windows.txt`` (the sign-off
run's drc and routing items and its windows).

2 How the region check is made
==============================

The check step of ``flow/top/eco.tcl`` reads ``eco_placed_1.odb``, which is
the repaired block with the 270 nets to route stripped of their wires. It
deletes every route guide and runs ``drt::check_drc -box`` over each region
of ``eco_regions_1.txt``. T10 has one region, the merged capture windows,
from (283.280, 22.220) to (418.390, 120.280) um. ``flow/top/eco_extract.tcl``
repeats the same call on ``eco_1.odb`` after the route. The whole block is
loaded, supply wires and macros included, and the box only selects which
markers are reported.

The router's check does not work on the box as one piece. It cuts the die
into tiles of 7 x 7 gcells from the die origin, which is 3.990 um here
(gcell 0.570 um, ``DRT-0176``), loads each tile with 2 um of its
surroundings and keeps the markers within 0.5 um of the tile (OpenROAD
detailed router, ``TritonRoute::getDRCMarkers``). The sign-off command's
own routing help notes that a bare ``drt::check_drc`` reports false markers
at its tiles' edges.

3 The 263 markers before the route
==================================

Every one of the 263 markers lies within 36 nm of a tile line, while such
bands cover 3.6 % of the region. The nearest marker is 0.54 um inside the
region's edge, so the box does not clip them. None names an obstruction,
an instance pin, a port, a supply net or fill, and each names routed
signal nets on M2, M3 or M4. None of them went away after the route.

The merged metal of each marker's own nets shows what the marker stands
on. The classes are summarized below, from ``t10_markers_tiles.txt``.

=================================================  =====  ===============================================
Drawn metal at the marker                          Count  Classes
=================================================  =====  ===============================================
one net, continuous over the marker's box          129    Metal Spacing, Min Width, end of line, keep-out
one net, keep-out edge on the same wire end        114    Lef58EolKeepOut (zero-area boxes)
one net, two pieces 18 nm apart on adjacent M2     1      Lef58EolKeepOut
two nets, side by side 18 nm apart                 19     Corner Spacing, Lef58EolKeepOut
=================================================  =====  ===============================================

A typical single-net marker sits between two via pads of one net, where
the routed segment that joins them covers the gap. On ``_13719_`` the VIA23
pad ends at x = 306.851 um and the VIA12 pad starts at 306.859 um on M2,
and the segment from 306.828 to 306.882 um fills the 8 nm between them.
The merged wire is 18 nm wide there, the layer's minimum. The two-net
markers are wires on adjacent tracks 18 nm apart, with parallel runs of 1
to 172 nm. In 249 of the 263 the wires run parallel to the tile line, 12 to
36 nm from it, and in the rest a wire end lies on or near the line. The
check apparently leaves out such a segment or pad in one of its tiles, but
this was inferred from the geometry and not traced in the router.

The 263 markers therefore come from the way the region is checked and are
not in the layout. Detailed route counted 0 markers on the same wires, the
sign-off routing item (the router's checker on ``final.odb`` with its
tile-edge markers left out) counted 0, and 261 of the 263 places lie in
windows where the sign-off DRC deck found no M2 or M3 marker.

4 The nine listed markers
=========================

The new markers follow the same pattern on the nets that the ECO routed.
``net7993`` is a new hold-buffer net, and ``tracker.sum_west[97]``,
``net3582`` and ``net5202`` were routed again, while
``clknet_2_2__leaf_tracker.frame.accumulate_clk`` and ``_11072_`` are as
detailed route left them. Each place lies at most 36 nm from a tile line.
The table gives the drawn metal at each marker from ``final.odb`` and
``final.gds``, which agree, against the rule that the marker names. The
manual's M1 rules apply to M2 and M3, and its M4 rules to M5.

.. list-table::
   :header-rows: 1
   :widths: 5 20 6 20 40 22 8 6

   * - No.
     - Class
     - Layer
     - Nets
     - Measured in the drawn metal
     - Rule (LEF, manual)
     - Window
     - Real
   * - 1
     - Min Width
     - M3
     - tracker.sum_west[97]
     - 18 nm wide and 352 nm long. The 17 nm patch abuts the VIA34 pad and
       the segment.
     - width 18 nm (M1.W.1)
     - none
     - no
   * - 2
     - Min Width
     - M3
     - net3582
     - 18 nm wide and 78 nm long. Two patches, two pads and the segment
       merge.
     - width 18 nm (M1.W.1)
     - 4
     - no
   * - 3
     - Lef58EolKeepOut
     - M3
     - net3582, accumulate_clk
     - 18 nm side by side with 6 nm of parallel run. Each end's keep-out
       reaches 12.5 nm sideways, so the other wire stays 5.5 nm clear.
     - keep-out 12.5 nm sideways and 31 nm ahead, spacing 18 nm (M1.S.1)
     - 4
     - no
   * - 4
     - Corner Spacing
     - M3
     - _11072_, net5202
     - 18 nm side by side with 248 nm of parallel run. net5202's edge runs
       straight from 67.923 to 68.221 um, so no corner faces the end of
       _11072_.
     - corner 20 nm where there is no run (M1.S.6), spacing 18 nm (M1.S.1)
     - 73
     - no
   * - 5 to 9
     - Lef58EolKeepOut (3), Lef58SpacingEndOfLine, Metal Spacing
     - M5
     - net7993
     - One rectangle of 24 x 102 nm. The 2 nm between the VIA45 pad (to
       95.795 um) and the VIA56 pad (from 95.797 um) is filled by the M5
       segment from 95.760 to 95.836 um, so there is no line end or gap.
     - width and spacing 24 nm (LEF), width 24 nm (M4.W.1)
     - 21
     - no

None of the nine is a violation of the drawn layout. Their boxes outline a
gap, a narrow piece or a corner that exists only when one shape of the
net is left out (a segment, or the pad under a patch).

5 Sign-off DRC windows
======================

The sign-off run on T10 notes that the deck ran on 185 of the die's 923
windows and that ``--seed`` draws others. The clips imply a grid of 71 x 13
windows of 9.878 x 9.658 um. Three of the four places, holding 8 of the 9
markers, lie in drawn windows, and each of those clips holds the same
merged metal as ``final.gds`` at the place (``t10_markers_shapes.txt``).

=======================  ======================  ==============================
Place                    Window (column, row)    Deck markers there
=======================  ======================  ==============================
net3582 (markers 2, 3)   window4 (33, 8)         V1.S.4 (a stock rule)
_11072_, net5202 (4)     window73 (36, 7)        none
net7993 (5 to 9)         window21 (37, 9)        M4.S.5, V5.M6.AUX.2 (stock)
sum_west[97] (1)         (29, 11), not drawn     not checked
=======================  ======================  ==============================

The deck reported ``drc_violations`` 0 and no marker of any M2 or M3 rule
in its 185 windows. The sign-off command cannot be pointed at given
windows. Neither ``signoff help decks`` nor the settings list has a key for
them, and ``--seed`` only draws another sample.

6 Open items for release 1.0
============================

No real marker was found, so ``signoff/pending`` needs no row for them and
the release 1.1 ECO stage need not route any net again because of them.
For reference, the nets named by the nine markers are
``tracker.sum_west[97]``, ``net3582``,
``clknet_2_2__leaf_tracker.frame.accumulate_clk``, ``_11072_``, ``net5202``
and ``net7993``.

7 Not checked
=============

- The place of marker 1 (294.38, 107.75 um) lies in no window of the
  sign-off DRC, so the deck has not judged it. The measured 18 nm width
  rests on the LEF and the manual. A sign-off run whose draw includes
  column 29, row 11 would settle it, for example the release 1.1 ECO's own
  drc on its final GDS, but no draw can be requested.
- Why the router's check misses a shape that lies 12 to 36 nm beside its
  tile line was not traced, because the router (about 30 GB) was not run
  for this record. A ``check_drc`` over the same region with the tile grid
  shifted would show it.
- The 19 two-net pairs found before the route, 10 of them with a parallel
  run of 1 nm, were measured but judged only by the deck's windows (18 of
  the 19 places are drawn) and by detailed route's own count.
- No DRC deck was run by hand and no sign-off run was made for this record.
