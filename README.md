# moosomin-svr

moosomin-svr is the Stokes-vector polarization demultiplexer and self-coherent
carrier recovery of one receive channel, built for ASAP7 at 1.0 GHz. Sixteen
lane tiles (`svr_lane`, hardened once) sit in one row along the south edge, eight
on each side of a flat controller (`moosomin_svr`) with three SRAMs. Each tile
derotates its lane's Stokes vector, rebuilds the field, corrects its phase, slices
16QAM and adds its share of the tracking statistics to sums that ripple towards
the controller, which steers the rotation with a constant-modulus law.

![Routed block, run T5](runs/moosomin_svr/final_t5.png)

The routed tile of run B4 is pictured in `runs/svr_lane/b4_final.png`.

The design is described in `doc/specification.rst` (function, formats, pipelines,
clocks, resets, floorplan and sizes), `doc/interface.rst` (ports, register map and
the outcome wherever requests meet) and `doc/design_review.rst` (review findings
and the test or run that covers each).

## Status

The RTL, the reference model and the testbench are complete at full size
(LANES = 16) and agree bit for bit. The lane tile is routed, streamed to GDS
and signed off: `signoff run signoff/svr_lane.toml` gave SIGNOFF PASS on run B4
(commit 14dc6e2). The block is placed within its timing goal (run T3), and its
clock tree and global route meet timing on estimated parasitics (runs T4 and
T5). Its first detailed route (T4) ended with 60 router markers, all shorts
between the tiles' M6 side pins and the block's M6 straps in two channels.
With those straps lined up with the tiles' own (commit eb24982), the second
(T5) routed with no marker, and was filled, extracted and streamed to GDS.
The sign-off command's timing group on it passes every
check but slack, with setup +36.1 ps at SS and hold missed by 0.96 ps at FF on
two scan inputs. The block's other sign-off groups have not run, so the
design is not signed off. The table gives each target against the latest measured figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput | 1.0 symbol per lane per cycle | 1.0 (`bench_lane_symbols_per_cycle`) | signoff bench, c48843f |
| tracking loop | at most 32 cycles | 28 at LANES = 16, 24 at 12 | `tests/bench/loop_latency.sh`, 68a3a88 |
| tile setup at SS after placement | WNS at least −50 ps | 0.0 ps, ideal clocks | B4, 09b37fe |
| block setup at SS after placement | WNS at least −50 ps | +22.0 ps, ideal clocks | T3, 68a3a88 |
| tile sign-off, SS and FF, both modes | SIGNOFF PASS | PASS: setup +7.9 ps at SS, hold +7.3 ps at FF, 0 DRC | B4, 14dc6e2 |
| tile insertion delay and skew | at most 350 ps and 80 ps | 195.6 ps and 10.7 ps at SS (sign-off) | B4 |
| tile static IR drop | at most 1.0 % | 0.24 % | B4 |
| SLVT share | at most 28 % | tile 24.5 %, controller 18.0 % at global route | B4, T4 |
| tile utilization | at least 58 % (die cost) | 65.1 % with taps, die 31.968 x 113.400 um | B4 |
| channels between tiles | at most 10 um | 3.98 to 4.03 um | T3 |
| floorplan and scan targets | tile and block checks | 10 of 10 and 8 of 8 pass | B4, T3 |
| cells at synthesis | 1.5 times the settings of 52,000 (tile) and 28,000 (controller) | tile 15,367, controller 36,512, 282,384 in all | B4, T3 |
| coverage | 90 % of lines and branches | tile 94.0 % and 92.9 %, block 96.5 % and 94.0 % | `make test`, c48843f |
| mutants | 85 % and 70 % | tile 30 of 30 and 20 of 20, block 28 of 30 and 18 of 20 | 1be7317, c48843f |
| four-state reset, scan shift | no unknown control output, every chain flushed | pass on the routed tile, and on the block's placed and clock-tree netlists | `tests/gate`, fb6f6c6 |
| tile Liberty against flat timing | within 15 ps | fails: up to 56 ps on setup arcs at SS (open) | `make check-lane-liberty`, B4 |
| block setup and hold, estimated parasitics | met at SS and FF | +8.9 ps setup at SS, +10.1 ps hold at FF at global route | T5, eb24982 |
| block insertion delay and skew | at most 595 ps and 100 ps | 466 ps and 67 ps at SS, 283 ps and 45 ps at FF, at global route | T4 |
| block routing | no overflow, no marker | no overflow, 0 router markers (60 in T4 before the strap fix) | T5, eb24982 |
| block sign-off timing, both modes, SS and FF | met | +36.1 ps setup at SS, hold −0.96 ps at FF on two scan inputs (signoff --only timing) | T5 |
| flat timing across the hierarchy, hold per hop | met at SS, TT and FF | on a stand-in of T4's clock tree only: hold met (hops at least +13.1 ps at FF), one setup endpoint −35.1 ps at SS | T4, d33b189 |
| block sign-off in full, block IR drop | see the limits | not run | |

RTL freeze: the RTL is frozen at commit 68a3a88. After it, an RTL change needs
a reason from a report, a review or a failing test. The tile's die-area goal
of 3,990 um², from 2,128.7 um² of cells at 58 % utilization, stands in the
tile's sign-off configuration, and the tile's die of 3,625.2 um² meets it.

Open items:

- The tile's Liberty views are written by `write_timing_model`, which leaves
  out the SDC's 5 % derates. Their setup and hold arcs are therefore up to
  56 ps and 24 ps optimistic against the tile timed alone with its SDC, while
  the clock-to-output arcs agree within 0.7 ps. Flat timing across the
  hierarchy does not use the views and is the reference for the block's
  boundary paths. The row `tile_liberty` in `signoff/pending` holds the figure.
- The block is routed without a marker, extracted and streamed (T5). Only the
  sign-off command's timing group has run on it. Its other groups, IR drop,
  flat timing and the gate-level simulations have not. Two scan inputs miss
  hold at FF by 0.96 ps at sign-off, for an ECO on the routed database.
- The tile clock pins arrive 263 ps after the block pin at SS on global-route
  estimates, over the top's share of 245 ps in the specification's budget,
  while the block's insertion delay of 466 ps meets its 595 ps limit. At SS
  the tile registers run about 36 ps ahead of the controller's flops, because
  the tree is balanced at FF and the tile's own latency scales differently
  with the corner.
- The trunk's nets carry no spacing rule. Their double spacing overflowed the
  tiles' north pins, so it is dropped ahead of global routing.
- The flat timing, clock and utilization checks and the gate-level
  simulations have run on the routed tile and on stand-ins for the block (its
  placed and clock-tree netlists with estimated parasitics), not on a routed
  block.
## Known weaknesses

- Four mutants of the draw survive at the block level (run of the test command
  on c48843f). Three are in the RAM wrappers' held read data and read-done flags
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

## Running

The test command, which CI runs:

    make test

It runs the model tests (pytest), the unit benches of the tile and the
controller, the loop-latency bench, `signoff run --only lock,design,bench,coverage`
at both levels with mutants at the block level, and the flow of both levels
through placement with the floorplan and scan target checks and
`signoff run --early` on each placed database. It took 36 minutes in a fresh
clone on four cores (c48843f).

The implementation stages are make targets: `make help` lists them. Each stage
saves a database under `build/` and runs again only when the content of its
inputs changes. `make signoff` rebuilds every level from a clean checkout to
GDS, runs the sign-off command at each level, and then the project's own
checks: flat timing across the hierarchy at SS, TT and FF with hold through
every tile-to-tile hop, the tile's Liberty against flat timing, insertion
delay and skew per tile and block-wide, the SLVT share per level, the tile
utilization and channels (`make checks`), the four-state reset and scan shift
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
