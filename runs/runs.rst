===============
Run Table
===============

Every run below is listed with the stage that it reached. Timing is setup at
SS and hold at FF with estimated parasitics and ideal clocks up to placement,
from the run's own reports. No run has been routed, so there is no overflow
or DRC count yet. Runs L1 to L8 of the tile are described in
``svr_lane/runs.rst``, and the records of the deciding runs are beside this
table.

=====  ============  ==============  ========  =========  =========  ========  ===========  ===========  ==========================
Run    Level         Stage reached   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC count    Area (um²)   Record
=====  ============  ==============  ========  =========  =========  ========  ===========  ===========  ==========================
L9     svr_lane      placement       −34.0     −364       −20.9      n/a       n/a          2,071 cells  ``svr_lane/place_l9.rst``
T1     moosomin_svr  placement       −89.1     −7,145     −5.9       n/a       n/a          4,570 cells  ``moosomin_svr/place_t1.rst``
L10    svr_lane      placement       −46.1     −487       −20.3      n/a       n/a          n/a          ``svr_lane/l10_*.txt``
T2     moosomin_svr  placement       −73.9     −4,210     −4.1       n/a       n/a          4,421 cells  ``moosomin_svr/t2_*.txt``
=====  ============  ==============  ========  =========  =========  ========  ===========  ===========  ==========================

L10 and T2 follow the change of the tile's inner edge to its west side. L10
has the same netlist as L9, so its 12 ps loss comes from the new placement.
T2's netlist also carries the register-bridge change of S7, so it is not
directly comparable with T1. The areas are standard-cell areas. The tile's die is 31.968 x 112.320 um and
the block's 695.844 x 124.470 um.
