# moosomin-svr

moosomin-svr is the Stokes-vector polarization demultiplexer and self-coherent
carrier recovery of one receive channel, built for ASAP7 at 1.0 GHz. Sixteen
lane tiles (`svr_lane`, hardened once) sit in one row along the south edge, eight
on each side of a flat controller (`moosomin_svr`) with three SRAMs. Each tile
derotates its lane's Stokes vector, rebuilds the field, corrects its phase, slices
16QAM and adds its share of the tracking statistics to sums that ripple towards
the controller, which steers the rotation with a constant-modulus law.

![Routed block, run T7](runs/moosomin_svr/final_t7.png)

The routed tile of run B4 is pictured in `runs/svr_lane/b4_final.png`.

The design is described in `doc/specification.rst` (function, formats, pipelines,
clocks, resets, floorplan and sizes), `doc/interface.rst` (ports, register map and
the outcome wherever requests meet) and `doc/design_review.rst` (review findings
and the test or run that covers each).

## Status

The RTL, the reference model and the testbench are complete at full size
(LANES = 16) and agree bit for bit. The lane tile is routed, streamed to GDS
and signed off: `signoff run signoff/svr_lane.toml` gave SIGNOFF PASS on run B4
(commit 14dc6e2). The block is routed without a router marker, repaired for
hold by a scripted ECO on its routed database, extracted and streamed to GDS
with the tiles' layout (run T7, commit 5a94cf0). `signoff run
signoff/moosomin_svr.toml --record` on T7 gave
`SIGNOFF OPEN moosomin_svr (not signed off): 29 passed; open: lvs`. Every
check but one passes, with setup +35.8 ps at SS, hold +3.9 ps at FF and a
static drop of 1.42 % on VDD and 1.43 % on VSS. The one open item is the wells item of the
layout comparison, which counts the tiles' n-wells but not their taps: a
limit of the tool, listed in `signoff/pending`, for which the project's
`make check-wells` stands in and passes. The design is therefore not signed
off at the block level. The table gives each target against the latest
measured figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput | 1.0 symbol per lane per cycle | 1.0 (`bench_lane_symbols_per_cycle`) | signoff bench, c48843f |
| tracking loop | at most 32 cycles | 28 at LANES = 16, 24 at 12 | `tests/bench/loop_latency.sh`, 68a3a88 |
| tile setup at SS after placement | WNS at least −50 ps | 0.0 ps, ideal clocks | B4, 09b37fe |
| block setup at SS after placement | WNS at least −50 ps | +22.0 ps, ideal clocks | T3, 68a3a88 |
| tile sign-off, SS and FF, both modes | SIGNOFF PASS | PASS: setup +7.9 ps at SS, hold +7.3 ps at FF, 0 DRC | B4, 14dc6e2 |
| tile insertion delay and skew | at most 350 ps and 80 ps | 195.6 ps and 10.7 ps at SS (sign-off) | B4 |
| tile static IR drop | at most 1.0 % | 0.24 % | B4 |
| SLVT share | at most 28 % | tile 24.5 %, controller 17.9 % | `make check-slvt`, B4, T7 |
| tile utilization | at least 58 % (die cost) | 65.1 % with taps, die 31.968 x 113.400 um | B4 |
| channels between tiles | at most 10 um | 3.98 to 4.03 um | T3 |
| floorplan and scan targets | tile and block checks | 10 of 10 and 8 of 8 pass | B4, T3 |
| cells at synthesis | 1.5 times the settings of 52,000 (tile) and 28,000 (controller) | tile 15,367, controller 36,512, 282,384 in all | B4, T3 |
| coverage | 90 % of lines and branches | tile 94.0 % and 92.9 %, block 96.5 % and 94.0 % | `make test`, c48843f |
| mutants | 85 % and 70 % | tile 30 of 30 and 20 of 20, block 28 of 30 and 18 of 20 | 1be7317, T7 sign-off |
| four-state reset, scan shift | no unknown control output, every chain flushed | pass on the routed tile and on the routed block: no unknown control output after reset, all 11 block chains flushed | `tests/gate`, B4, T7 |
| tile Liberty against flat timing | within 15 ps | fails: setup arcs up to 56 ps alone and 112 ps flat, early clock-to-output up to 35 ps (open) | `make check-liberty`, T7 |
| block sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass: every check passes but the wells item (a tool limit, stand-in passes) | T7, 5a94cf0 |
| block setup and hold at sign-off | met | setup +35.8 ps at SS, hold +3.9 ps at FF (slack 42 of 42 items) | T7 |
| block static IR drop | at most 2.0 % | 1.42 % on VDD, 1.43 % on VSS (2.29 % on T5's grid with stale feed points) | T7, 60ded03 |
| block insertion delay and skew | at most 595 ps and 100 ps | 464.1 ps and 58.4 ps at SS from the block pin to every register, flat | `make check-clocks`, T7 |
| top's share of insertion delay | at most 245 ps (target 200) | tile clock pins 232.6 to 247.7 ps at SS (open) | T7 |
| block routing and DRC | no overflow, no marker, DRC clean | no overflow, 0 router markers, sign-off DRC passes (the deck on 185 of the die's 923 windows) | T7 |
| block LVS | pins on their nets | wires, cells, ports, shorts and opens pass; wells open (tool); n-wells to taps 0 of 3,528 without a tap (`make check-wells`) | T7 |
| flat timing across the hierarchy, hold per hop | met at SS, TT and FF | met in both modes at every corner: setup +17.9 ps at SS, hold +5.0 ps at FF; hops at least +23.5 ps hold at FF and +54.0 ps setup at SS | `make check-flat`, T7 |

RTL freeze: the RTL is frozen at commit 68a3a88. After it, an RTL change needs
a reason from a report, a review or a failing test. The tile's die-area goal
of 3,990 um², from 2,128.7 um² of cells at 58 % utilization, stands in the
tile's sign-off configuration, and the tile's die of 3,625.2 um² meets it.

Open items:

- The wells item of the sign-off command's layout comparison fails at the
  block level: it lists 3,296 n-wells with no tap, which is 16 times the 206
  merged n-wells of one tile, while each tile cell in the block's GDS holds
  1,031 tap cells and the tile's own run passes wells. The row in
  `signoff/pending` starts with 'tool:'. The project's stand-in,
  `flow/checks/gds_wells.py` (`make check-wells`), reads the GDS to every
  depth and finds a tap cell on each of its 3,528 merged n-wells (T7); it
  fails when the block's own taps are deleted (a [[fault]] of the block's
  configuration).
- The tile's Liberty views are written by `write_timing_model`, which leaves
  out the SDC's 5 % derates: the view written without them is the same file.
  Their setup and hold arcs are up to 56 ps and 24 ps optimistic against the
  tile timed alone with its SDC, and up to 112 ps and 71 ps against flat
  timing at the tiles' reset input; the early clock-to-output that the block
  takes from them is up to 35 ps late. Flat timing across the hierarchy does
  not use the views and meets setup and hold at every corner in both modes
  on T7; it is the reference for the block's boundary paths. The row
  `tile_liberty` in `signoff/pending` holds the figures.
- The tile clock pins arrive 232.6 to 247.7 ps after the block pin at SS
  (T7), 2.7 ps over the top's share of 245 ps in the specification's budget
  at the latest pin, while the block's insertion delay of 464.1 ps (flat)
  meets its 595 ps limit. At SS the tile registers run ahead of the
  controller's flops, because the tree is balanced at FF and the tile's own
  latency scales differently with the corner. The row `top_insertion_share`
  in `signoff/pending` holds the figure.
- The ECO route passes over the whole block: with 114 nets to route again it
  took 57 minutes in T7, against 66 for the first detailed route. Hold repair at
  global route keeps a 10 ps margin, which the extracted wires take back by
  up to 11 ps on scan inputs.
- The trunk's nets carry no spacing rule. Their double spacing overflowed the
  tiles' north pins, so it is dropped ahead of global routing.

## Known weaknesses

- Four mutants of the draw survive at the block level (the test command
  on c48843f and the sign-off of T7). Three are in the RAM wrappers' held read data and read-done flags
  (mutants 19, 22 and 98), and one is an extra capture read in the bridge (90).
  The core side takes memory data only in the cycle after its own read of that
  RAM, so the held copy does not reach an output in functional mode. An SBY
  property supported this, but it modelled the clock gates as always open, so
  it is not a complete proof and was not committed.
- The `track_oblique` case reaches two rare conditions only through samples
  chosen for them: a flipped power mean next to a rounding step, and the
  innermost lanes' step of two quadrants. A change of the model before those
  cycles can move them.
- The model-free decision checks of the directed runs cover only M = I,
  r = 256 and θ = 0. Tracking, phase loops and flips are covered by the
  model-compared cases.
- g2, g3 and d never saturate from the ports in any case, so their clamps are
  covered only by the model's directed tests.
- The four-state reset simulation applies both resets together from power-up.
  Each reset alone is run only in the two-state bench. The tile's reset length
  of 6 cycles is derived from the block's shortest core reset.
- The scan simulation covers shift only, from an unknown state, with no capture
  cycle and no timing.
- The project's checks hold their limits as constants in the scripts rather
  than reading them from the limits files.
- The n-well stand-in (`flow/checks/gds_wells.py`) takes a tap to be any cell
  whose name starts with `TAPCELL_` and whose outline overlaps the merged
  n-well; it does not trace the tap's own well contact. Its layer (1/0) and
  name prefix are constants.
- The ECO stage judges hold on parasitics extracted before the repair; the
  new buffers' nets are timed without parasitics until the finish stage
  extracts them. Its 5 ps margin left +5.0 ps at FF after extraction on T7.

## Running

The test command, which CI runs:

    make test

It runs the model tests (pytest), the unit benches of the tile and the
controller, the loop-latency bench, `signoff run --only lock,design,bench,coverage`
at both levels with mutants at the block level, and the flow of both levels
through placement with the floorplan and scan target checks and
`signoff run --early` on each placed database. It took 35 minutes in a fresh
clone on four cores (5a94cf0).

The implementation stages are make targets: `make help` lists them. Each stage
saves a database under `build/` and runs again only when the content of its
inputs changes. `make signoff` rebuilds every level from a clean checkout to
GDS, checks that the committed supply feed points are those of the block's
grid (`make top-bumps-check`), runs the sign-off command at each level, and
then the project's own
checks: flat timing across the hierarchy at SS, TT and FF with hold through
every tile-to-tile hop, the tile's Liberty against flat timing, insertion
delay and skew per tile and block-wide, the SLVT share per level, the tile
utilization and channels, and an n-well to tap check of the block's GDS that
stands in for the sign-off command's wells item (`make checks`), the
four-state reset and scan shift
simulations of the final netlists (`make -C tests/gate all`) and the
loop-latency bench. It takes several hours and runs outside CI.

## Tools

The project needs `signoff`, the sign-off command installed on the machine, and
only a SIGNOFF PASS from it counts as signed off. It also uses Yosys with
read_slang, OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy and
pytest.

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
| `doc/` | specification, interface, review record |
