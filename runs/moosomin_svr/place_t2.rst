==============================================
moosomin_svr placement on the mirrored west
==============================================

1 Cause and fix
===============

Run T1 placed the eastern tiles MY, because the tile's inner buses sat on its
east edge. The specification mirrors the western tiles, and the floorplan
check failed its orientation item on all sixteen lanes:

.. code-block:: text

   FAIL  orientation  ... wrong: ['lane 0 R0', ..., 'lane 15 MY']

The tile's pin plan now puts the inner buses on the west edge and runs the
scan chains east to west. The block's floorplan script reads the orientation
from the abstract and stops if the inner bus is on the east edge. T2 is the
same flow on that tile (L10) and on the RTL of commit 554c59d.

2 Figures
=========

The figures before and after are listed below, at SS with placement
parasitics and ideal clocks.

=======================  ===========  ===========
Figure                   T1           T2
=======================  ===========  ===========
setup WNS                −89.1 ps     −73.9 ps
setup TNS                −7,145 ps    −4,210 ps
hold WNS                 −5.9 ps      −4.1 ps
standard cells           37,305       35,640
SLVT share               16.1 %       17.6 %
floorplan check          7 of 8       8 of 8
=======================  ===========  ===========

All 208 failing endpoints of T2 are in the tracker: the means (67), the state
update (65), the steering step (31), the steering products (27) and the frame
engine (18). Every path into the tile pins meets, the worst with +43.2 ps. A
global route of the placed block, outside the flow, found no overflow, and
the western lanes' south nets span up to 27.4 um in the south strip against
1.1 um in the eastern lanes (``t2_global_route_probe.txt``).

3 Not run
=========

The block has no clock tree, routing or sign-off run. The tracker's paths
need RTL pipelining, which is open.
