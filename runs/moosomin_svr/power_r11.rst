=================================================================
Power of release 1.1 by cell class, tile unit and register
=================================================================

The power of release 1.1 (tile run B7, block run T11) is split here by cell
class at both levels and by unit inside the tile, and the activity of the
tile's registers is measured. The split is read from the sign-off command's
per-instance power runs of that release and from replays of lanes 0 and 7
into the released tile netlist. Except for the trials of section 6, every
run uses TT libraries (0.70 V, 25 C), TT parasitics, functional mode and the
activity of the top testbench's sustained workload (``+case=workload
+cycles=10000``) from a simulation without cell delays. The databases were read only.

1 Method
========

``flow/power/power_classes.py`` gives every instance of a power run one
class, from facts of the database. Macros are masters outside the cell kit
(the SRAMs and the hardened tile). Registers and clock gates are known by
their masters. Clock-tree cells are the buffers and inverters reached from
the clock ports through buffers, inverters and clock gates in the final
netlist. Hold buffers carry the resizer's ``hold`` names, from the tree
stage's hold repair and from the block's hold ECO passes. Repair buffers
carry the resizer's other names: ``input`` and ``output`` from port
buffering, ``place`` from timing-driven global placement, and
``rebuffer``, ``load_slew``, ``wire`` and ``clone`` from repair_design and
repair_timing. Every other cell is combinational logic, ties included. At
the block, each tile instance is counted at the tile run's own figure and
each SRAM gets 4 mW from the configuration on top of its Liberty power, as
the sign-off command counts them. Each row includes its cells' leakage.

``flow/power/power_units.py`` splits the tile by unit. The tile is
synthesized flat, but every flop keeps the name of its register bit with
the unit's instance name in front (``rotation.g_row[0].row_sum[3]``). A
cell belongs to the unit whose register inputs or output ports it reaches
through logic, and a cell that reaches registers of several units is split
evenly between them. The tile's own registers and the unit outputs that
took a port's name (``coef_out``, ``sum_out``, ``dec_data``,
``phase_to_inner``) are mapped from ``svr_lane.sv``. The clock tree and the
clock gate form a row of their own. For lane 0 the sign-off run's own
per-instance figures are used, so the units add up to its 7.7378 mW.

Lane 7 is the inner lane measured here. Its activity comes from a replay,
and lane 0 is replayed the same way as a check against the sign-off run.
The top testbench's sustained workload is run on the RTL of release 1.1
(commit 119b979) with a recorder bound into every tile
(``flow/power/lane_ports_record.sv``), which writes the inputs of lanes 0
and 7 at every rising clock edge, the values that the tile's flops sample.
The recorded inputs are replayed into the released tile netlist
(``flow/power/lane_replay_tb.sv``, cell models from the kit's Liberty
functions). As in the top testbench, the inputs from neighbour and
controller registers change with the clock edge and the Stokes samples
0.1 ns later. OpenSTA computes the power per instance at TT from the
replay's VCD with the sign-off's TT parasitics and port loads
(``flow/power/lane_power.tcl``). ``make -f flow/power/power.mk
power-units`` runs these steps.

A synthesis of the tile that keeps each unit's module was tried first
(the flow's settings with ``read_slang --keep-hierarchy``, in a script that
is not kept). It gave 26,053
cells against 15,367 for the flow's flat synthesis with the same ABC
script, because ABC works on each module alone, so it was not used for
power.

2 Power by class
================

The tile's run (B7, lane 0's activity) splits as follows.

==========================================  ======  ========  =========  =======  ======  ======
Class                                        Cells  Internal  Switching  Leakage   Total  Share
                                                        (mW)       (mW)     (mW)    (mW)    (%)
==========================================  ======  ========  =========  =======  ======  ======
combinational logic                          13814    2.4353     1.9662   0.0402  4.4416  57.40
registers (flops)                              908    1.5015     0.2311   0.0068  1.7394  22.48
clock-tree buffers and inverters               110    0.4639     0.3874   0.0003  0.8516  11.01
clock gates (ICG)                                1    0.0010     0.0007   0.0000  0.0017   0.02
buffers from placement and timing repair      1781    0.1874     0.4782   0.0050  0.6706   8.67
hold buffers                                  1009    0.0227     0.0099   0.0001  0.0328   0.42
fillers and taps                             43327    0.0000     0.0000   0.0000  0.0000   0.00
total                                        60950    4.6118     3.0736   0.0524  7.7378  100.0
==========================================  ======  ========  =========  =======  ======  ======

The classes add up to the run's power_mw of 7.737819 mW exactly. The 75
``load_slew`` and ``clone`` cells are counted as repair buffers here. They
sit on nets that hardly switch and carry 0.0001 mW together, so counting
them as logic, as the first split of the power plan did (13,889 cells), moves
no figure.

The block's run (T11) splits as follows, with the tiles at the tile run's
figure and the SRAMs' configured 4 mW each as their own rows.

==========================================  ======  ========  =========  =======  ========  ======
Class                                        Cells  Internal  Switching  Leakage     Total  Share
                                                        (mW)       (mW)     (mW)      (mW)    (%)
==========================================  ======  ========  =========  =======  ========  ======
combinational logic                          32429    2.2715     2.2283   0.0742    4.5740   2.92
registers (flops)                             2640    2.9314     0.3305   0.0077    3.2696   2.08
clock-tree buffers and inverters               522    1.8201     1.3047   0.0019    3.1268   1.99
clock gates (ICG)                               32    0.0148     0.0075   0.0000    0.0223   0.01
buffers from placement and timing repair      3562    0.3834     0.8894   0.0061    1.2788   0.82
hold buffers                                  2368    0.2226     0.1314   0.0002    0.3543   0.23
tiles, 16 at the tile run's 7.7378 mW           16   73.7892    49.1779   0.8380  123.8051  78.91
SRAMs, Liberty power                             3    8.0696     0.0001   0.3867    8.4564   5.39
SRAMs, configured 4 mW each                      3                                 12.0000   7.65
fillers and taps                            389348    0.0000     0.0000   0.0000    0.0000   0.00
total                                       430920   89.5026    54.0698   1.3149  156.8872  100.0
==========================================  ======  ========  =========  =======  ========  ======

The classes add up to the run's power_mw of 156.887238 mW, with a
difference of 4.6e-12 mW from the order of summation. The clock-tree row
holds the trunk to the tiles (39 cells, 0.3835 mW) as well as the
controller's own tree. The controller's logic, registers and clock tree
come to 12.63 mW without the SRAMs.

3 Power by unit
===============

Lane 0's tile splits by unit as follows, from the sign-off run's own figures.
The register column is the power of the unit's flops, which is part of its
total.

==============  =====  =====  ========  =========  =======  ======  =========  ======
Unit            Cells  Flops  Internal  Switching  Leakage   Total  Registers  Share
                                  (mW)       (mW)     (mW)    (mW)       (mW)    (%)
==============  =====  =====  ========  =========  =======  ======  =========  ======
tile              157     39    0.0853     0.0123   0.0001  0.0978     0.0706   1.26
coef             1232    152    0.2269     0.0087   0.0049  0.2405     0.2245   3.11
rotation         4002    142    1.0725     0.7846   0.0072  1.8643     0.3016  24.09
field            1076     98    0.3861     0.2473   0.0009  0.6343     0.2216   8.20
share            3939    224    0.9504     0.5806   0.0103  1.5413     0.3916  19.92
derotation       4032    188    0.8078     0.5233   0.0173  1.3484     0.3854  17.43
slicer            376     15    0.0894     0.0766   0.0004  0.1664     0.0304   2.15
phase_error      1592     41    0.3961     0.3176   0.0051  0.7187     0.0973   9.29
theta_loop       1017      9    0.1323     0.1346   0.0059  0.2727     0.0165   3.52
clock tree        111      0    0.4649     0.3882   0.0003  0.8533     0.0000  11.03
unattributed       88      0    0.0000     0.0000   0.0001  0.0001     0.0000   0.00
total           17623    908    4.6118     3.0736   0.0524  7.7378     1.7394  100.0
==============  =====  =====  ========  =========  =======  ======  =========  ======

Cells that reach registers of more than one unit carry 0.8464 mW, which is
split evenly. The unattributed cells are ties and cells whose outputs reach
no register or port.

Lane 7 splits by unit as follows, from its replay. It has the same columns
as lane 0's table.

==============  =====  =====  ========  =========  =======  ======  =========  ======
Unit            Cells  Flops  Internal  Switching  Leakage   Total  Registers  Share
                                  (mW)       (mW)     (mW)    (mW)       (mW)    (%)
==============  =====  =====  ========  =========  =======  ======  =========  ======
tile              157     39    0.0855     0.0124   0.0001  0.0980     0.0707   1.25
coef             1232    152    0.2271     0.0087   0.0049  0.2407     0.2246   3.06
rotation         4002    142    1.0746     0.7867   0.0072  1.8685     0.3018  23.79
field            1076     98    0.3863     0.2472   0.0009  0.6344     0.2217   8.08
share            3939    224    1.0063     0.6407   0.0101  1.6571     0.3969  21.10
derotation       4032    188    0.8107     0.5247   0.0173  1.3528     0.3847  17.22
slicer            376     15    0.0888     0.0667   0.0004  0.1560     0.0302   1.99
phase_error      1592     41    0.3955     0.3170   0.0051  0.7176     0.0966   9.14
theta_loop       1017      9    0.1345     0.1354   0.0059  0.2758     0.0165   3.51
clock tree        111      0    0.4649     0.3882   0.0003  0.8534     0.0000  10.87
unattributed       88      0    0.0000     0.0000   0.0001  0.0001     0.0000   0.00
total           17623    908    4.6742     3.1277   0.0523  7.8543     1.7438  100.0
==============  =====  =====  ========  =========  =======  ======  =========  ======

The totals by unit of the three runs compare as follows.

==============  ==================  ===========  ===========  ===============
Unit            Lane 0, sign-off    Lane 0,      Lane 7,      Lane 7 against
                (mW)                replay (mW)  replay (mW)  lane 0 replay
==============  ==================  ===========  ===========  ===============
tile                        0.0978       0.0977       0.0980          +0.0003
coef                        0.2405       0.2406       0.2407          +0.0001
rotation                    1.8643       1.8646       1.8685          +0.0039
field                       0.6343       0.6345       0.6344          -0.0001
share                       1.5413       1.5418       1.6571          +0.1153
derotation                  1.3484       1.3548       1.3528          -0.0020
slicer                      0.1664       0.1569       0.1560          -0.0009
phase_error                 0.7187       0.7196       0.7176          -0.0020
theta_loop                  0.2727       0.2772       0.2758          -0.0014
clock tree                  0.8533       0.8534       0.8534           0.0000
unattributed                0.0001       0.0001       0.0001           0.0000
total                       7.7378       7.7412       7.8543          +0.1131
==============  ==================  ===========  ===========  ===============

Lane 7 draws 1.5% more than lane 0, and almost all of the difference is in
``share``, which adds lane 7's gradient share to the partial sums from lane
6, where lane 0 adds it to zero. Every other unit is within 0.004 mW, so
lane 0's activity holds for every unit but ``share``.

4 Replay against the sign-off run
=================================

The replay of lane 0 gives 7.7412 mW against the sign-off run's 7.7378 mW,
0.0034 mW (0.04%) higher. The classes of the two replays are as follows,
next to the sign-off run.

==========================================  ======  =========  ========  ========
Class                                        Cells  Lane 0,    Lane 0,   Lane 7,
                                                    sign-off   replay    replay
                                                    (mW)       (mW)      (mW)
==========================================  ======  =========  ========  ========
combinational logic                          13814     4.4416    4.4513    4.5114
registers (flops)                              908     1.7394    1.7399    1.7438
clock-tree buffers and inverters               110     0.8516    0.8517    0.8517
clock gates (ICG)                                1     0.0017    0.0017    0.0017
buffers from placement and timing repair      1781     0.6706    0.6638    0.6990
hold buffers                                  1009     0.0328    0.0328    0.0466
total                                        17623     7.7378    7.7412    7.8543
==========================================  ======  =========  ========  ========

By unit, lane 0's replay is within 0.01 mW of the sign-off run everywhere.
The largest differences are in ``slicer`` (-0.0095 mW) and ``derotation``
(+0.0064 mW). Both runs simulate without cell delays, so the remaining
difference comes from the order in which inputs change inside a cycle, which
the replay reproduces only at the ports.

Three faults were found and fixed on the way. The recorder's falling-edge
process never ran in the top testbench under Verilator 5.046 (``RECORD lane
7 0 cycles``), although a rising-edge process in the same bound module did,
and a reduced testbench with the same bind ran both. The cause inside
Verilator was not found, and the recorder now samples at the rising edge.
The first power run annotated only the tile's ports (``Annotated 647 pin
activities``), because OpenSTA's VCD reader annotates cell pins and the cell
models were left out of the trace, so they are traced now (``Annotated 56036
pin activities``, none unannotated). The same run created the clock in the
kit's Liberty units (ps), so its power was about a thousand times too high,
and the script now sets ns and pF first. With those fixed, a replay that
applied every input at the falling edge read 7.93 mW for lane 0, because
logic that mixes neighbour inputs with the tile's own registers then
toggled twice a cycle. Applying them with the clock edge, as the top
testbench does, gave the 7.7412 mW above.

5 Register activity
===================

``flow/power/register_activity.py`` reads each replay's VCD and counts, for
every register (its flops grouped by name without bit indices), the share of
the 10,001 clock cycles in which any of its bits changes. The power is that
of the register's flops in the same replay. The registers that change in
fewer than 5% of cycles are listed below, for both lanes.

========================  ==========  =====  =============  =============  ==========
Register                  Unit        Flops  Lane 0,        Lane 7,        Lane 7,
                                             changed (%)    changed (%)    power (mW)
========================  ==========  =====  =============  =============  ==========
``coef.selected``         coef            1          0.010          0.010      0.0013
``coef.phase_enable``     coef            1          0.020          0.000      0.0014
``reset``                 tile            1          0.010          0.010      0.0013
``share.share_count``     share           1          0.020          0.020      0.0013
``share.valid_l1``        share           1          0.020          0.020      0.0013
``share.valid_l3``        share           1          0.020          0.020      0.0013
``theta_loop.valid_l8``   theta_loop      1          0.020          0.020      0.0014
``valid``                 tile            5          0.060          0.060      0.0063
``mark_l1``               tile            1          0.410          0.410      0.0013
total                                    13                                    0.0167
========================  ==========  =====  =============  =============  ==========

These are control bits that move only around reset and at block markers. They
hold 13 of the 908 flops and 0.017 mW of the 1.74 mW of registers, so gating
them saves nothing worth a clock gate. Every other register changes in at
least 15% of cycles in both lanes. The next are ``derotation.address`` (7
flops, 16.3% in lane 0 and 15.6% in lane 7), ``derotation.theta_high``
(3 flops, 23.0% and 22.3%) and ``derotation.theta_use`` and
``phase_error.operand`` (10 flops each, about 27%).

The coefficient bus register ``coef_out`` (150 flops, 0.222 mW) changes in
58.2% of cycles in lane 0 and 58.1% in lane 7. Its switching power is low
because few of its bits change in a cycle, but some bit changes in most
cycles, since the tracker updates the matrix every cycle. A single clock
gate enabled on a change of the whole bus is therefore open in about 58% of
cycles, and narrower slices are needed to save more (section 6). The earlier
reading of lane 0's power, that these registers hold their value through
most cycles, does not hold.

6 Trial tiles
=============

``make -f flow/power/power.mk power-trial`` replays the recorded inputs of
lanes 0 and 7 into another tile and splits its power by class and unit, so
that a changed tile is judged with release 1.1's activity. A routed tile is
given as ``TRIAL_NETLIST`` and ``TRIAL_SPEF``. A database is given as
``TRIAL_ODB``, and its netlist is written from it and timed on the flow's
placement estimate of the parasitics (``flow/common/parasitics.tcl``). Run
on B7's own final.v and TT SPEF, the target reproduces the tables of
sections 3 and 4 exactly.

A trial tile whose coefficient bus registers are gated in four slices, each
loading only when its input differs from what it holds, had reached its
tree stage in time. Its ``cts.odb`` was compared with B7's ``cts.odb`` by
the same estimate, so both columns carry the same error. The classes
compare as follows.

==========================================  =======  =======  =======  =======  ========
Class                                       B7,      Trial,   B7,      Trial,   Lane 7
                                            lane 0   lane 0   lane 7   lane 7   change
                                            (mW)     (mW)     (mW)     (mW)     (mW)
==========================================  =======  =======  =======  =======  ========
combinational logic                          4.4451   4.5407   4.5046   4.6016   +0.0970
registers (flops)                            1.7092   1.5519   1.7130   1.5550   -0.1580
clock-tree buffers and inverters             0.8682   0.7895   0.8682   0.7895   -0.0787
clock gates (ICG)                            0.0016   0.0047   0.0016   0.0047   +0.0031
buffers from placement and timing repair     0.6313   0.5708   0.6684   0.6183   -0.0501
hold buffers                                 0.0312   0.0341   0.0453   0.0526   +0.0073
total                                        7.6867   7.4916   7.8011   7.6217   -0.1794
==========================================  =======  =======  =======  =======  ========

The trial saves 0.195 mW (2.5%) on lane 0 and 0.179 mW (2.3%) on lane 7.
The ``coef`` unit falls from 0.2139 to 0.0517 mW in both lanes, and the
clock tree loses 0.079 mW of load. In lane 0's replay the four slice gates
open in 23.3%, 16.3%, 12.6% and 9.5% of cycles (slice 0 holds the lowest
bits), well below the 58% of a single gate over the whole bus. The combinational and repair rows move
by up to 0.1 mW as well, because the trial was synthesized and placed
again, so only the register, gate and tree rows follow from the gating.
The estimate reads B7 0.7% lower than its extracted figure (7.6867 against
7.7412 mW for lane 0).

7 Controller registers
======================

``make -f flow/power/power.mk power-block-registers`` measures the
controller's registers on the same workload. The top testbench runs the
RTL of the head at 6b8c980 (the sources of release 1.1 with the decision
enable) under Verilator with a trace of the controller's units only
(``flow/power/controller_trace.vlt``), since tracing the block's own top
scope stops Verilator 5.046 with an internal error (``V3Localize.cpp:210:
AstVarRef not under function``). Each flop of the block's synthesized
netlist is mapped to the RTL register that drives it by a Yosys run that
keeps every RTL name of a flop's output (``flow/power/register_owners.tcl``),
and each flop's power is read from T11's sign-off power run. The share of
a register's cycles is counted on its own clock after its reset is
released. The run took 4 min 29 s on two threads, and the bench passed
(9,970 checks, no mismatch).

The 2,641 flops (the decision enable is not in T11's power run) fall into
bands of activity as follows. A gated flop is already clocked through one of
the controller's 32 clock gates, and a held flop never changes after reset.

==============  =========  =====  =====  =====  ==========  ===========  ========
Share of        Registers  Flops  Gated  Held   Power (mW)  Ungated      Held
cycles                                                      (mW)         (mW)
==============  =========  =====  =====  =====  ==========  ===========  ========
under 5%               93   1044    596    341      0.6260       0.5484    0.3195
5% to 20%              12     40     11      4      0.0530       0.0393    0.0050
20% and over           49   1557    332    152      2.5905       2.0179    0.1911
total                 154   2641    939    497      3.2696       2.6057    0.5156
==============  =========  =====  =====  =====  ==========  ===========  ========

The ungated registers that change in under 20% of cycles hold 477 flops and
0.588 mW of flop power. The largest are listed below.

=====================================  =====  ===========  ==========
Register                               Flops  Changed (%)  Power (mW)
=====================================  =====  ===========  ==========
``history.ram.held_data``                128        0.030      0.1565
``capture.g_bank[0].ram.held_data``       64        0.000      0.0805
``capture.g_bank[1].ram.held_data``       64        0.000      0.0804
``bridge_core.core_rdata``                32        0.150      0.0391
``history.count``                         16        0.090      0.0197
``tracker.lane_count``                    12        0.010      0.0155
``tracker.bus_reciprocal``                12        0.821      0.0146
``capture.count``                         10        0.000      0.0126
=====================================  =====  ===========  ==========

The SRAM wrappers' held read data is 0.318 mW of it, the gates that trial
C1 put over it and left out of release 1.2 because of the block's skew
(``power_trials_r12.rst``, section 2). ``bridge_core.core_rdata`` sits
outside the core reset, so a gate over it needs its reset input tied low
(review P2). Busy registers also carry bits that never change after reset
on this workload: 40 of the 114 bits of ``tracker.c0_east`` and of
``tracker.c0_west`` (mostly the capture field) and 48 of the 261 bits of
``tracker.steering.rotation_carry``. Such bits could be reached only by
gating in slices, as the tile's coefficient bus is. The tree buffers that drive
these flops are not counted here, and the power is T11's, with T11's
activity.

8 Not measured
==============

The controller was not split by unit. Its flops carry their unit names
(``tracker``, ``capture``, ``history``, ``bridge_core``), but about 500 of
its register bits sit at the top level without a unit prefix
(``bus_matrix``, ``coef_east``, ``reg_rdata``).

The trial tile was not measured on its routed database or with extracted
parasitics, because its route had not finished.

Glitch power is not counted, because every activity here comes from a
simulation without cell delays. The SRAM figures rest on typical-only
Liberty and the configured 4 mW each, so they are estimates.
