# moosomin-svr

moosomin-svr is the Stokes-vector polarization demultiplexer and self-coherent
carrier recovery of one receive channel, built for ASAP7 at 1.0 GHz. Sixteen
lane tiles (`svr_lane`, hardened once) sit in one row along the south edge, eight
on each side of a flat controller (`moosomin_svr`) with three SRAMs. Each tile
derotates its lane's Stokes vector, rebuilds the field, corrects its phase, slices
16QAM and adds its share of the tracking statistics to sums that ripple towards
the controller, which steers the rotation with a constant-modulus law.

![Routed block of release 1.2, run T22](runs/moosomin_svr/final_t22.png)

Release 1.2's block before the controller's corrections (T21) is pictured in
`runs/moosomin_svr/final_t21.png`, release 1.1's routed block (run T10) in
`runs/moosomin_svr/final_t10.png`, its routed tile (B6) in
`runs/svr_lane/b6_final.png`, release 1.2's tile (B9, built again as B10) in
`runs/svr_lane/b9_final.png`, and release 1.1's ECO cells in the controller in `runs/moosomin_svr/eco1_e2.png`.

The design is described in `doc/specification.rst` (function, formats, pipelines,
clocks, resets, floorplan and sizes), `doc/interface.rst` (ports, register map and
the outcome wherever requests meet) and `doc/design_review.rst` (review findings
and the test or run that covers each). `doc/integration.rst` gives what chip
integration needs: outline, pins, supplies, clocks, resets, port budgets,
scan, power and the hand-off views.

## Status

The signed-off release is 1.1 (commit 119b979). Release 1.2, the same
function, outlines, pins and limits at 10% less power (141.2 mW on the
sustained workload against 156.9 mW), is built and checked at both levels
but not signed off: its power goals are not met.

The head corrects three faults of the controller and two points of the
flow, and its run of record is B11 and T22
(`runs/moosomin_svr/make_signoff_t22.rst`):

- only reads load `reg_rdata`, so a write leaves the last read's data and a
  register reset loads it again (moosomin-svr Interface, section 3.1);
- a capture takes no word before its selector's round trip has passed, so
  every stored word is the selected lane's, also right after another
  capture or a core reset (Design Specification, section 6.3);
- a START that names a lane the block lacks starts nothing;
- the tile's threshold-voltage ECO never spends the routed tile's hold;
- the block's flow and the flat timing check give `scan_en` and `test_mode`
  10 ns for setup (Design Specification, section 7.3).

`make signoff` ran every step on the tile B11 and the block T22, built in
one clone at ee4cebb and checked at ba38ef0:

- tile B11 (B9's netlist again): `SIGNOFF OPEN svr_lane`, 28 passed, only
  the power goal open (7.4767 mW against 7.35; release 1.1: 7.738);
- block T22: `SIGNOFF OPEN moosomin_svr`, 29 passed, open only the power
  goal (144.82 mW against 141.2; release 1.1: 156.89) and the levels group,
  which is open because the tile is OPEN;
- `make checks` with the new item for the test ports, the views with their
  read-backs, the gate-level reset and scan runs of both final netlists,
  the proofs and the unit benches all passed (`make signoff: every step
  passed`).

The block's stages up to detailed route ran twice side by side in one
build folder by a slip in starting them, and the hold ECO of both failed
on that account. The ECO and every later step then ran alone; the record
says so.

The release runs were not run on B11 and T22. On B10 and T21, the
previous run of record, they failed on the power goals alone (tile 29
passed, `runs/svr_lane/b10_release.txt`; block 30 passed with goals and
levels failed, `runs/moosomin_svr/t21_release.txt`). Both power goals
stand in `signoff/pending` with the measured figures; since only SIGNOFF
PASS is signed off, release 1.2 is not. The measures tried for power are
listed under "Release 1.2, not signed off" below; the figures of releases
1.1 and 1.2 side by side are in `runs/moosomin_svr/compare_r11_r12.rst`
(made from T21).

Earlier runs of release 1.2 and what each left open: the first `make
signoff` (B8, T12 to T15, `runs/moosomin_svr/make_signoff_t15.rst`) failed
on the SRAM clock gates' transition, on flat hold at SS on lanes 7 and 8's
sum_out and on the tile's four-state reset runs; the second (B9, T16 to
T18, `runs/moosomin_svr/make_signoff_t18.rst`) on the block's hold ECO
route; T19 and T20 (`runs/moosomin_svr/make_signoff_t20.rst`) on the block
skew from a seventh controller delay buffer, flat hold from `scan_in[9]`,
an ECO route short and the static IR drop above the history RAM (2.62 %
and 3.18 %). Each has its fix in the sources: the bus slices' gates open
in the tile's reset (4451e03), ICGx5 SRAM clock gates (15e5341), 5 ps of
ECO hold margin on the hops out of the tiles (d21264f), the tile's setup
ECO by threshold voltage (fd193f8, e1748a3), the ECO route's partial
rounds (23dbcd8) and its rule for a net named twice (b57acda), the tree's
stop at the balance at FF (39713ae), and the SRAMs' grid halo of 0.25 um
above and below (c386a9c). T21 (`runs/moosomin_svr/make_signoff_t21.rst`),
from a clean checkout of 6f43778 in one invocation, passed every step
before the corrections.

The head carries release 1.1's decision enable in its sources, so the main
flow builds it and the ECO stage of release 1.1 is gone from the head (it
stays at 119b979). The testbench and its case data are locked at release
1.1's version, and the model writes the locked case files again unchanged
(`make test-model`).

### Release 1.2, not signed off

The power of release 1.1 was measured first, by class at both levels and
by unit for lane 0 and the inner lane 7, and the controller's registers by
their activity (`runs/moosomin_svr/power_r11.rst`). The tile draws 7.74 mW,
counted sixteen times, the SRAMs' own clock-pin energy on idle edges 8.1 mW,
and the controller 12.6 mW. The measures in release 1.2, and what each gave
in its trial (`runs/moosomin_svr/power_trials_r12.rst`), are listed below.

| Measure | Trial | Result |
|---|---|---|
| SRAM clock gated by each macro's enable, the gate clocked from the nearest register leaf | C3, block to the tree stage | SRAM clock-pin edges only in cycles that use a macro (8.1 mW of idle-edge energy on release 1.1); block skew at the tree stage 83.7 ps (release 1.1: 80.6) |
| tile coefficient bus in four gated slices | P3, tile to GDS | tile 7.560 mW by the sign-off's power check (release 1.1: 7.738), setup +6.9 ps at SS and hold +6.8 ps at FF in the flow's final timing, tile tree 230.6/127.8 ps at SS/FF at the tree stage (release 1.1: 225.0/125.0) |
| BUFx4 cells for the tile tree's leaf clusters, in place of the tree builder's BUFx8 | P6, tile to GDS on P3's netlist | tile 7.486 mW by the sign-off's power check, setup +8.4 ps at SS and hold +8.1 ps at FF in the flow's final timing, insertion 209.2/115.5 ps at SS/FF and skew 24.4 ps at SS (P3: 202.7/112.7 and 19.7) |

Measures that were tried and not kept: a gate over the controller's
coefficient bus and the SRAM wrappers' held read data (the block's skew at
the tree stage rose to 108.3 ps), one gate over the tile's whole bus (tile
tree 19 ps longer at FF), placement without the timing-driven buffers
(setup at the tree stage -10.2 ps against -2.9), and the resizer's own
power recovery at global route (setup TNS from -72 to -1,105 ps). A
threshold-voltage recovery stage on the routed tile (swaps from SLVT and
LVT to RVT with a timing check after each) gave 7.510 mW on P3's route (P5)
with setup and hold kept, but on P6's route it ended with the tile's worst
setup slack at -272 ps although every swap had passed its check, so it
stopped itself and was taken out of the flow (it is kept at commit
793e18e). The resizer's habit of replacing a tried net's extracted
parasitics with its own estimate, seen in T14's hold ECO, is the likely
cause, which was not checked.

The run of record of release 1.2 is B11 and T22 (`make signoff` in one
clone, the block built at ee4cebb and checked at ba38ef0,
`runs/moosomin_svr/make_signoff_t22.rst`); the table gives its figures.
T21's are in `runs/moosomin_svr/make_signoff_t21.rst`, and the first
run's (B8, T15) in `runs/moosomin_svr/make_signoff_t15.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| block power, sustained workload at TT | at most 141.2 mW (goal) | 144.82 mW, not met: tiles 119.63, SRAMs 12.0 counted and 0.40 of their own, controller 12.79; release 1.1 156.89 mW | T22 sign-off power check, `flow/power/power_classes.py` |
| tile power | at most 7.35 mW (goal) | 7.4767 mW, not met (release 1.1: 7.738) | B11 sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, only the power goal open | B11 |
| block sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 passed; open: goals (power) and levels (the tile is OPEN); `--release` not run on T22 | T22 |
| outlines, pins and pin order | release 1.1's | equal, by the sign-off's rebuilt group at both levels (tile 1 of 1, block 3 of 3) | B11, T22 sign-off |
| tile setup and hold at sign-off | met | setup +1.2 ps at SS, hold +5.0 ps at FF | B11 sign-off |
| block setup and hold at sign-off | met | setup +21.1 ps at SS, hold +5.1 ps at FF and +10.2 ps at SS, both modes (slack 42 of 42); T21: +28.5, +5.1 and +5.7 ps | T22 sign-off |
| flat timing, hold per hop | met at SS, TT and FF | met in both modes at every corner: setup +17.9 ps at SS, hold +6.8 ps at SS, +9.3 ps at TT, +5.1 ps at FF; all 426 hop lines pass | `make checks`, T22 |
| test ports over a shift period | 10 ns setup, hold at the launching edge | setup +8,114.6 ps at SS, hold +22.7 ps at SS, +15.5 ps at TT, +9.7 ps at FF, 17,358 endpoints (`scan_en` 17,317, `test_mode` 41) | `make checks`, T22 |
| clock transition | at most 100 ps at every clock-tree pin | 89.9 ps at SS, at an SRAM clock gate's output | `make checks`, T22 |
| block insertion delay and skew | at most 595 ps and 100 ps | 456.3 ps and 70.1 ps at SS (338.3 and 48.5 at TT, 270.3 and 41.5 at FF) | `make checks`, T22 |
| top's share, spread at the tile pins | at most 345 ps, at most 20 ps | at most 232.5 ps at SS; spread 4.1 ps at SS | `make checks`, T22 |
| tile insertion delay and skew | at most 350 ps and 80 ps | 175.1 ps and 25.6 ps at SS, in place | `make checks`, T22 |
| SLVT share | at most 28 % | tile 25.6 %, controller 18.6 % | `make checks`, T22 |
| tile Liberty against flat timing | within 15 ps | at most 6.1 ps (clock-to-output at SS), 3.0 ps on setup and hold arcs | `make checks`, T22 |
| block static IR drop | at most 2.0 % | 0.60 % on VDD, 0.80 % on VSS (T21: 0.52 % and 0.63 %) | T22 sign-off |
| four-state reset of the final netlists | no unknown control output | pass on both levels' final netlists, both resets and each alone; the planted DEC_EN fault is caught | `tests/gate`, B11, T22 |
| scan chains | every chain traced | 910 tile flops on 4 chains, 17,202 block flops on 11 chains, DEC_EN flop 49 of chain 9 | `tests/gate`, B11, T22 |
| routing | no marker | tile and block 0 router markers; ECO windows 0 markers after two rounds in each of two passes, no new marker between two objects in the whole-region checks | B11, T22 |

Release 1.2 is built from the sources as they stand:

    make signoff

### Release 1.1, signed off

Release 1.1 is commit 119b979. It added the decision enable DEC_EN (CONTROL
bit 3) as an ECO on release 1.0's routed block: a script on the final
database added ten cells in the fill, routed 57 nets again in windows with
every other wire kept, and checked the router's DRC of the whole die against
the start (Design Specification, section 12). Release 1.0 (commit eb53cf9,
RTL frozen at 68a3a88) stayed buildable as it was: its RTL, bench, model and
scripts were unchanged, and the ECO's RTL, model and bench changes were the
patches in `eco/` of that commit.

The figures come from one `make signoff` in a fresh clone with an empty
build folder: runs B7 (tile), T11 (release 1.0's block) and E2 (the ECO
block), `runs/moosomin_svr/make_signoff_t11.rst`. The clone was made at
5922e77, which differs from release 1.0 only in the locked limits of the
ECO block, and its first invocation built every stage of both levels. Once
the block's back end was done that invocation was stopped, the clone was
brought to a89011b, and `make signoff` ran again: every stage of the tile
and of release 1.0's block was up to date by its content stamps, and every
step ran from there, the ECO included. B7's and T11's netlists are byte for
byte those of B6 and T10.

- Tile, B7: `signoff run signoff/svr_lane.toml --record` (step
  so-lane-signoff) gave `SIGNOFF PASS svr_lane: 28 passed`, and `--release`
  on the same database `SIGNOFF PASS svr_lane: 29 passed`.
- Release 1.0's block, T11: `SIGNOFF PASS moosomin_svr: 31 passed` with
  `--record` (step so-top-signoff), every figure equal to T10's. Release
  1.0 is now signed off within one `make signoff`.
- ECO block, E2: `signoff run signoff/moosomin_svr_eco1.toml --record`
  (step so-eco1-signoff) gave `SIGNOFF PASS moosomin_svr_eco1: 32 passed;
  not applicable: antenna, record`, with the frozen table (ports, pins,
  pin order, outline and placement of release 1.0 unchanged), the ECO's
  goals (10 cells added, none removed, resized or moved, 57 nets
  rerouted), equivalence of the final netlist with the patched RTL's
  synthesis, and the bench, coverage and mutants on the patched RTL.
- The project's checks passed on both blocks: the ECO stage's whole-die
  router check (no new marker between two objects), the views of both
  blocks with their read-backs, `make checks` (flat timing at SS, TT and
  FF in both modes, clocks, tile Liberty, SLVT share, utilization, wells)
  and the gate-level reset and scan runs of both final netlists, the new
  register included. Every one of the run's 15 steps passed, but the
  target itself exited 1: its final tally counted a FAIL line that the
  ECO's planted gate-level fault prints when it is caught. 119b979 counts
  only the steps' verdict lines, and the run's logs give no such line.
- Release runs on the same databases, in the same clone after the run
  (`runs/moosomin_svr/t11_release.txt`): `SIGNOFF PASS svr_lane: 29
  passed`, `SIGNOFF PASS moosomin_svr: 32 passed; not applicable: frozen,
  antenna` and `SIGNOFF PASS moosomin_svr_eco1: 33 passed; not applicable:
  antenna`, each with its record check against `runs/signoff.csv`.

The table gives each target against the measured figure of the ECO block
(E2) and the tile (B7) of that run, unless another run is named. The
tile's figures equal B6's, and release 1.0's block (T11) gave T10's.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput | 1.0 symbol per lane per cycle | 1.0 (`bench_lane_symbols_per_cycle`) | B7 and E2 sign-off |
| tracking loop | at most 32 cycles | 28 at LANES = 16, 24 at 12 | `tests/bench/loop_latency.sh` in `make signoff` (so-units) |
| tile setup at SS after placement | WNS at least −50 ps | 0.0 ps, ideal clocks | B4, 09b37fe |
| block setup at SS after placement | WNS at least −50 ps | +22.0 ps, ideal clocks | T3, 68a3a88 |
| tile sign-off, SS and FF, both modes | SIGNOFF PASS | PASS with `--record` (28 passed) and with `--release` (29 passed): setup +7.9 ps at SS, hold +7.3 ps at FF, 0 DRC | B7 |
| tile insertion delay and skew | at most 350 ps and 80 ps | 195.6 ps and 10.7 ps at SS (sign-off) | B7 |
| tile static IR drop | at most 1.0 % | 0.24 % | B7 |
| SLVT share | at most 28 % | tile 24.5 %, controller 17.6 % | `make checks`, B7, E2 |
| tile utilization | at least 58 % (die cost) | 65.1 % with taps, die 31.968 x 113.400 um | B7 |
| channels between tiles | at most 10 um | 3.98 to 4.03 um | `make checks`, E2 |
| floorplan and scan targets | tile and block checks | 10 of 10 and 8 of 8 pass | B4, T3; in `make test` |
| cells at synthesis | 1.5 times the settings of 31,000 (tile) and 28,000 (controller) | tile 15,367, controller 36,563 (release 1.0: 36,493) | B7, E2 sign-off |
| coverage | 90 % of lines and branches | tile 94.0 % and 92.9 %, ECO block 99.8 % and 98.9 % | B7 and E2 sign-off; `make test` |
| mutants | 85 % and 70 % | tile 30 of 30 and 20 of 20, ECO block 28 of 30 and 18 of 20; the four survivors are those of release 1.0, which `formal/` proves equivalent in functional mode | B7 and E2 sign-off |
| four-state reset, scan shift | no unknown control output, every chain flushed | pass on the final tile and the ECO block: no unknown control output after the full reset or after each reset alone at its minimum length, CONTROL reads 0x0000_0007 and the DEC_EN register is known after each, all 11 chains flushed (chain 9 with the DEC_EN register, 1,285 flops) | `tests/gate` in `make signoff`, B7, E2 |
| tile Liberty against flat timing | within 15 ps at SS, TT and FF | at most 5.6 ps (clock-to-output at SS), 3.0 ps on setup and hold arcs, 1.8 ps from the tile alone, every lookup inside the tables | `make checks`, E2 |
| ECO block sign-off, both modes, SS and FF | SIGNOFF PASS | PASS with `--record` (32 passed) and with `--release` (33 passed) | E2 |
| ECO block setup and hold at sign-off | met | setup +23.6 ps at SS, hold +3.5 ps at SS and +2.0 ps at FF, both modes (42 of 42 slack items); release 1.0: +24.0, +3.4 and +4.6 ps | E2 sign-off |
| ECO targets | 10 cells added, 0 removed, resized or moved, at most 64 nets rerouted | 10 added, 0 removed, 0 resized, 0 moved, 57 nets rerouted; frozen ports, pins, pin order, outline and placement unchanged | E2 sign-off, frozen and goals |
| block static IR drop | at most 2.0 % | 1.56 % on VDD, 1.53 % on VSS (estimate: the SRAMs' power rests on their typical model) | E2 sign-off |
| block insertion delay and skew | at most 595 ps and 100 ps | 486.2 ps and 91.0 ps at SS from the block pin to every register, flat (357.7 and 55.4 at TT, 284.7 and 36.1 at FF) | `make checks`, E2 |
| top's share of insertion delay, spread at the tile pins | at most 345 ps, at most 20 ps | 229.2 to 236.4 ps at SS; spread 6.8 ps at SS, 5.9 at TT, 5.2 at FF | `make checks`, E2 |
| block routing and DRC | no overflow, no marker, DRC clean | ECO route 0 router markers in its windows, no new marker between two objects on the whole die; sign-off routing and DRC pass | E2 |
| block LVS | pins on their nets | 7 of 7, wells included | E2 sign-off |
| clock transition | at most 100 ps at every clock-tree pin | 64.7 ps at SS, 59.5 at TT, 57.9 at FF over 21,834 pins | `make checks`, E2 |
| flat timing across the hierarchy, hold per hop | met at SS, TT and FF | met in both modes at every corner: setup +19.8 ps at SS, hold +1.1 ps at SS, +3.8 at TT, +1.6 at FF; all 426 hop lines pass | `make checks`, E2 |
| hand-off views | each read back by its consumer | all read-backs pass for the ECO block and for release 1.0's; the ECO block's LEF and pin-order files equal release 1.0's (sign-off's rebuilt group) | `make eco1-views`, `make views`, E2, T11 |
| tile input transition | at most 320 ps at every tile input (the kit's limit, carried by the views) | 196.8 ps at SS, no slew, load or fanout violation | T9 routed, before its ECO (E2 passes the sign-off's electrical group, 13 of 13) |

RTL freeze: release 1.0's RTL is frozen at commit 68a3a88, and release
1.1 changed it only through the patches of `eco/`. After the freeze, an RTL
change needs a reason from a report, a review or a failing test; the
changes of release 1.2 take theirs from the power report of release 1.1
and are written in the Design Specification, section 13. The tile's
die-area goal of 3,990 um², from 2,128.7 um² of cells at 58 % utilization,
stands in the locked tile limits, and the tile's die of 3,625.2 um² meets
it.

Open items of release 1.1:

- `make signoff` exited 1 on the run of record although all 15 steps
  passed, because of its tally (see above); it was not run again after the
  fix of 119b979. A second clean run of 119b979's sources (at ea8866b)
  failed its so-eco1-gate step on a race between two gate-level makes, so
  the run of record did not pass that step again (see Rebuilding releases
  1.0 and 1.1 below).
- The hold ECO of release 1.0 listed nine new markers of the router's DRC,
  and the ECO of release 1.1 four, each on one net. None is in the layout:
  each lies on a tile line of the router's check with the metal meeting
  the kit's rules there (`runs/moosomin_svr/eco1_markers_t10.rst`,
  `runs/moosomin_svr/eco1_e2.rst`), and the sign-off's routing check,
  which leaves out such false markers, found none. The sign-off DRC runs
  its deck on 185 of the die's 923 windows. In the second clean run of
  release 1.1 those windows covered every one of the ECO's ten cells, at
  least eight windows a cell, by the M1 extent of each window's clip.
  Release 1.2 has no ECO cells; its DEC_EN register is placed by the flow.
- Hold at FF on the ECO's new scan hop is +2.0 ps at sign-off, the block's
  thinnest margin. In release 1.2 the DEC_EN register goes through the
  normal placement, scan stitching and hold repair, so its hop is repaired
  to the flow's 10 ps margin like every other. In T21 its scan hop (from
  `bridge_core.core_rdata[8]` to the register's scan input) has +18.6 ps
  of hold at FF, +28.4 ps at TT and +47.3 ps at SS in both modes, read
  from the block sign-off's timing tables (`timing/<mode>/<corner>/sta.tsv`
  of its output folder).
- At SS the controller captures the inner tiles' sum_out about 121 ps after
  their launch, since the trees are balanced at FF; 135 hold buffers of
  release 1.0's hold ECO carry these paths, and the flat hold slack there
  is +1.1 ps at SS on E2 (+0.9 ps on T11).
- The block's skew at SS is 91.0 ps on E2 (91.5 ps on T11) against its
  100 ps limit.

## Known weaknesses

- Four mutants of the draw survive at the block level (28 of 30 and 18 of 20
  on T10's sign-off, and the same four, numbered 18, 22, 90 and 98, in the
  CI run of 4748fa1, whose `make -C formal all fault` still passes on the
  sources of release 1.2). Three are in the RAM wrappers' held read data and
  read-done flags (mutants 19, 22 and 98), and one is an extra capture read
  in the bridge (90). `formal/` proves all four equivalent to the design in
  functional mode, with the clock gates modelled as built, scan_en at 0, at
  least two clk_core edges per clk_reg period and a start from zeros. With
  scan_en free, mutants 19 and 90 become visible on reg_rdata, and no bench
  exercises that. The sign-off command still counts the four as survivors.
- The `track_oblique` case reaches two rare conditions only through samples
  chosen for them: a flipped power mean next to a rounding step, and the
  innermost lanes' step of two quadrants. A change of the model before those
  cycles can move them.
- The model-free decision checks of the directed runs cover only M = I,
  r = 256 and θ = 0. Tracking, phase loops and flips are covered by the
  model-compared cases.
- g2, g3 and d never saturate from the ports in any case, so their clamps are
  covered only by the model's directed tests.
- A reset one cycle shorter than its minimum still passes the reset-alone
  simulations, because the synchronizers assert at once, so those checks are
  seen to fail only on netlist faults (`tests/gate/README.rst`).
- The scan simulation covers shift only, from an unknown state, with no capture
  cycle and no timing.
- The clock check measures the top's share at the output of the last trunk
  buffer, because the tile's clock pin has no timing node in flat timing.
  The stub's wire, 3.9 um, is left out.
- The block's check after global placement leaves out the missing input
  delays of check_setup, since the asynchronous resets are bounded by
  set_max_delay only.
- The 21 output lines from each DEC_EN write at bring-up (and two more
  windows in `reset_mid`), which the locked testbench leaves uncompared,
  are compared with the model by `tb/svr_tb_flag_check.sv` in `make test`.
  It runs as an extra bench of the block's sign-off configuration, which
  the release run does not count, and there with the smoke and reset_mid
  cases only. A DEC_EN that takes effect one cycle early at bring-up fits
  the flags there, and only the exact count from the request's clk_reg
  edge (and reset_mid's windows) catches it.
- The tile tree's BUFx4 leaves make the tile's insertion 2.8 ps longer at
  FF than P3's (4.2 ps against release 1.1's final tile). In T15 flat hold
  at SS failed on lanes 7 and 8's sum_out to the controller (-2.0 and
  -0.4 ps), where the block's hold ECO had read +1.3 ps on the tile's
  views. With the ECO's 5 ps on those hops, T19's flat hold read +2.2 ps
  at SS there, and T21's flat hold passes every hop, the worst endpoint
  of the block at +2.4 ps at SS.
- Flat hold from the scan inputs to the controller is timed from the
  registers' mean clock arrival over every register of the tiles as well,
  while the hold ECO times the block on the tiles' views; on T19 the two
  differed by about 14 ps on `scan_in[9]` (ECO over +5 ps, flat -8.8 ps at
  SS). The ECO keeps no margin of its own for these paths. On T21, with
  the tree of 39713ae, flat hold passed at every corner (+2.4 ps at SS).
- The tile's setup margin at SS after its threshold-voltage ECO is
  +1.162 ps at sign-off (B9, and B10 and B11 built again). Three endpoints stay under the stage's 3 ps
  aim with every cell on their worst path already SLVT; more would need
  resizing on the routed tile, which the stage does not do.
- The SRAM clock gates' ICGx5 was chosen from the kit's slow Liberty table;
  on T21 the worst gate output reads 91.0 ps at SS against the 100 ps
  limit (T19: 91.1 ps).
- The block's hold ECO routes its new cells in windows, and a round that
  leaves markers sends their nets and the nets that block them to the next
  one. A net that it takes up again as a whole can meet a shape that no
  round moves: in T20 such a net, routed without a marker by the block's
  detailed route, shorted to a supply stack beside its pins in each of four
  rounds, and the ECO stopped. Such a net now gets its routed wire back and
  the nets near it are routed around it (b57acda), which has run only by
  hand, on T20's stopped ECO; a net given its wire back can still leave the
  marker that first sent it to the router to the nets around it. In T21
  and in T22's ECO run alone it did not come into play. In T22's first
  ECO, which two invocations ran in one folder, one found the other's
  list of nets and gave 19 nets their wires back after round 1; the hop
  buffers' nets then shorted to those wires beside their pins in every
  later round (15 markers), and the ECO stopped after five rounds.
- The static IR drop at the rows just above the SRAMs was the block's worst
  (T15 1.87 %, T19 2.62 % and 3.18 %) because the SRAMs' grid halo cut their
  via stacks to the straps. With the halo of c386a9c, T21 reads 0.52 % on
  VDD and 0.63 % on VSS, the worst VSS point still at a register leaf
  buffer above the history RAM. The analysis is static, and the SRAMs'
  power rests on their typical model.
- Release 1.2's power goals are not met: the tile draws 7.4767 mW against
  7.35 mW and the block 144.82 mW against 141.2 mW (T22). The controller
  draws 12.79 mW against the 10.7 mW of the plan's split, and the tile's
  combinational logic switches with the data in every cycle. The measures
  tried are in `runs/moosomin_svr/power_trials_r12.rst`; both goals stand
  in `signoff/pending`, so neither level's release run can pass.
- The resizer replaces the extracted parasitics of a net that it only tries
  with its own estimate, so its slack can drift from the extraction within
  one session (+15.7 against -0.006 ps on one SRAM pin in T14). The hold
  ECO buffers SRAM pins itself for that reason; other endpoints still rely
  on the resizer's view and the ECO's extraction after each pass.
- A START that names a lane the block lacks can only be tried at 12 or 14
  lanes, and the sign-off's benches run the top at 16 lanes without a
  parameter override. That test is in the unit bench
  `tests/ctrl/capture_lanes_tb.sv`, run by `make test` at 12, 14 and 16
  lanes, which reads signals inside the block and is not on the sign-off's
  bench list. Starts that cross from one half to the other meet no stale
  word, so those pairs check only the exact first word, and they passed on
  the RTL before the capture's correction too.
- The block's flow bounds setup from `scan_en` and `test_mode` at 10 ns,
  but hold from the two ports into the `clk_reg` logic is dropped there with
  the rest of the crossing; only the flat timing check times it.
- The sign-off's benches are to stay under 40 s together. The locked bench
  took 31.5 s and 37.7 s in two runs on a loaded machine, and the new bench
  of the top adds about 4.7 s, so under load the total can pass 40 s.
- The four mutant proofs took 755 to 1,269 s each on the sources with the
  capture's settling count (45 to 248 s before); how much of that is the
  new logic and how much the machine's load was not measured.
- None of the drawn mutants of release 1.1's block falls in the DEC_EN
  logic. Four mutants of it made by hand (each flag gate removed, DEC_EN
  reset to 1, bit 3 left out of the read-back) were each caught by three
  or more runs, in a scratch copy that is not part of the project.

## Running

The test command, which CI runs:

    make test

It runs the model tests (pytest), the unit benches of the tile and the
controller with the two checks beside the locked testbench
(`tests/ctrl/README.rst`), the loop-latency bench, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, and the flow. The tile
is taken through global placement, which stops on an unconstrained
endpoint, a constraint name that matches nothing, an illegal macro or a
supply pin off its net, and then through placement for the views that the
block is placed with. The block's flow stops at global placement on the
same conditions. The floorplan and scan target checks run on each level's
placed database, and `signoff run --early` on each level's global
placement. The parts run side by side on fixed core counts, set for 15
cores by the `TEST_*` variables of the Makefile, and the command fails if
any part fails. It passed in 24 min 2 s in a fresh clone of c607160 (CI
set, HOME empty) on this machine's 15 cores, which the block's hold ECO
and the tile's sign-off shared at the time; on a265a68 it took 16 min 56 s
beside a tile trial, and on release 1.0 13 min 22 s alone. On ba38ef0 it passed in 37 min 25 s pinned to four cores, beside the block's detailed route.

The implementation stages are make targets: `make help` lists them. Each stage
saves a database under `build/` and runs again only when the content of its
inputs changes. `make signoff` rebuilds every level from a clean checkout to
GDS, runs the sign-off command at each level with `--record`,
and then the project's own checks. The block's synthesis runs beside the
tile's stages, the tile's sign-off beside the block's back end, and the
block's sign-off beside the checks and the gate-level simulations; each
step writes its log, with start and end times, to `build/signoff-steps/`,
and a failed step stops only the steps that need it. Before the block's
sign-off it checks that the committed supply feed points are those of the
block's grid (`make top-bumps-check`) and builds the hand-off views with
their read-backs (`make views views-check`, into `build/views`). The
project's checks are flat timing across the hierarchy at SS, TT and FF with
hold through every tile-to-tile hop, the tile's Liberty against flat
timing, insertion delay and skew per tile and block-wide, the top's share
and the spread at the tile clock pins, the transition at every clock-tree
pin, the SLVT share per level, the tile utilization and channels, and an
n-well to tap check of the block's GDS (`make checks`), the four-state
reset and scan shift simulations of the final netlists with each reset
alone and the planted DEC_EN fault (`make -C tests/gate all fault-dec-en`), the mutant equivalence proofs (`make -C
formal all fault`) and the loop-latency bench. It takes several hours and
runs outside CI: 3 h 31 min for B6 and T10 on this machine's 15 cores. The
run of release 1.1 took 3 h 1 min for both levels' stages up to the
block's GDS, and then 1 h 56 min for the ECO and every check and sign-off
run. Release 1.2's run from a clean checkout (B10, T21) took 3 h 31 min,
and its release runs another 29 min (tile) and 53 min (block). With the
controller's corrections (B11, T22) the tile took 45 min and the block's
stages to detailed route about 2 h 10 min, and the last `make signoff`
over them, with the ECO and every check, 2 h 14 min.

The hand-off views are built from the final databases with `make views`
and read back with `make views-check` (both part of `make signoff`), into
`build/views/`; `doc/integration.rst` lists them. A release adds, after
`make signoff`, the sign-off command's release runs on the same databases:

    signoff run signoff/svr_lane.toml --release --out build/signoff/svr_lane.release
    signoff run signoff/moosomin_svr.toml -D top_build=build/moosomin_svr --release \
      --out build/signoff/moosomin_svr.release

### Rebuilding releases 1.0 and 1.1

Each release is rebuilt from its release commit, in a clone of its own with
an empty build folder, by `make signoff`, which builds every level to GDS and
runs the sign-off command with `--record`; the release runs follow as that
commit's README gives them.

| Release | Commit | Built by `make signoff` | Signed off by |
|---|---|---|---|
| 1.0 | eb53cf9 | tile B6, block T10 | `runs/moosomin_svr/make_signoff_t10.rst`, `runs/moosomin_svr/t10_signoff.txt` |
| 1.1 | 119b979 | tile B7, release 1.0's block T11, then the DEC_EN ECO on it (E2) | `runs/moosomin_svr/make_signoff_t11.rst`, `runs/moosomin_svr/t11_release.txt` |

    git clone <this repository> release-1.1 && cd release-1.1
    git checkout 119b979
    make signoff

Release 1.1 keeps release 1.0's sources and scripts and builds its ECO block
from release 1.0's final database (`make eco1-finish`), so its clone also
rebuilds release 1.0. A second clean `make signoff` of release 1.1 (at
ea8866b, whose sources and scripts are those of 119b979) passed 14 of its 15
steps and failed so-eco1-gate: its gate-level make started two sub-makes that
each wrote the block's RTL table, and the four-state reset run read the file
while the other was writing it. Release 1.1's run of record therefore did not
pass that step in a second clean run, and the race remains in that
commit's `tests/gate/Makefile`. From release 1.2 on, the gate-level fault
runs list their shared inputs, so the parent make builds them once before
any run starts (`runs/moosomin_svr/power_trials_r12.rst`, section 5).

## Tools

The project needs `signoff`, the sign-off command installed on the machine, and
only a SIGNOFF PASS from it counts as signed off. It also uses Yosys with
read_slang, OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, SymbiYosys with z3 for the proofs of
`formal/`, and Python 3 with NumPy and pytest.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, loop-latency bench, simulation models of the SRAM macros and the clock-gate cell |
| `model/` | bit-exact reference model, channel generator, case generator |
| `tests/` | model tests, unit benches, gate-level reset and scan simulations (`tests/gate/`), generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode, pin-order file |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing and finishing scripts, target checks and the project's own physical checks |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `runs/` | run records, report excerpts and layout pictures |
| `formal/` | equivalence proofs of the block's surviving mutants |
| `doc/` | specification, interface, integration notes, review record |
