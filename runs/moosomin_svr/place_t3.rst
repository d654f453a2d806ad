=====================================================
moosomin_svr placement with the restructured tracker
=====================================================

1 Cause and fix
===============

Run T2 missed the placed setup goal by 24 ps, with all 208 failing endpoints
in the tracker. The tracker's arithmetic now uses Booth rows and carry-save
trees in the frame multiplier, the means and the steering products. C3
registers the nine row updates as sum and carry words that C4 resolves, the C2
normalization is precomputed, and the flip test is built three times from
separate register copies. The change is bit-exact, so the model, the vectors
and the loop latency are unchanged. The placement stage now also runs
``repair_timing -setup -setup_margin 20`` after the first legalization.

T3 is ``make top-place top-check`` from synthesis on the RTL of commit 68a3a88,
with the routed tile's views of run B4 (``build/svr_lane/views``), on four
pinned cores. It took about ten minutes.

2 Figures
=========

At SS with placement parasitics and ideal clocks:

=======================  ===========  ===========
Figure                   T2           T3
=======================  ===========  ===========
setup WNS                −73.9 ps     +22.0 ps
setup TNS                −4,210 ps    0 ps
hold WNS                 −4.1 ps      −6.2 ps
standard cells           35,640       38,586
SLVT share               17.6 %       18.3 %
standard-cell area       n/a          4,699.0 um²
floorplan check          8 of 8       8 of 8
=======================  ===========  ===========

Synthesis gave 36,512 cells, 4,332.7 um² (``t3_synth_cells.txt``). Ahead of
the repair the worst slack was −10.0 ps against the 20 ps margin's −30.0 ps,
on 138 endpoints. Eleven resizes, nine of them to a faster Vt, brought it to
+20.2 ps (``t3_repair_timing.txt``). The worst paths now start at the
averaging code register ``mean_shift[0]`` in the register file and end in the
means (``t3_worst_path.txt``), since one register drives every shifter of the
three means. Hold is not repaired before the clock tree.

3 Not run
=========

The block has no clock tree or routing in this run.
