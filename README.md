# moosomin-svr

moosomin-svr is the Stokes-vector polarization demultiplexer and self-coherent
carrier recovery of one receive channel, built for ASAP7 at 1.0 GHz. Sixteen
lane tiles (`svr_lane`, hardened once) sit in one row along the south edge, eight
on each side of a flat controller (`moosomin_svr`) with three SRAMs. Each tile
derotates its lane's Stokes vector, rebuilds the field, corrects its phase, slices
16QAM and adds its share of the tracking statistics to sums that ripple towards
the controller, which steers the rotation with a constant-modulus law.

![Routed block, run T10](runs/moosomin_svr/final_t10.png)

The routed tile of run B6 is pictured in `runs/svr_lane/b6_final.png`.

The design is described in `doc/specification.rst` (function, formats, pipelines,
clocks, resets, floorplan and sizes), `doc/interface.rst` (ports, register map and
the outcome wherever requests meet) and `doc/design_review.rst` (review findings
and the test or run that covers each). `doc/integration.rst` gives what chip
integration needs: outline, pins, supplies, clocks, resets, port budgets,
scan, power and the hand-off views.

## Status

Release 1.0 is commit eb53cf9: RTL (frozen at 68a3a88), constraints,
flow and sign-off configuration as built and signed off. Commits after it
add run records and documents only. Its figures come from runs B6 (tile)
and T10 (block) of one `make signoff` in a fresh clone of 9b51756 with an
empty build folder (`runs/moosomin_svr/make_signoff_t10.rst`), and from the
block's sign-off runs again on the same databases at eb53cf9.

- Tile, B6: `signoff run signoff/svr_lane.toml --record` (step
  so-lane-signoff) gave `SIGNOFF PASS svr_lane: 28 passed`, and `--release`
  on the same database gave `SIGNOFF PASS svr_lane: 29 passed`
  (`runs/svr_lane/b6_signoff.txt`).
- Block, T10: in `make signoff` the block's `--record` run gave `SIGNOFF
  FAIL moosomin_svr (not signed off): 30 passed; failed: faults`. Every
  check of the design passed; one of the nine planted faults,
  swapped_south_pins, could not open the placed block, because the sign-off
  command's copies of the project leave out built files over 1 MB once the
  project is over 3 GB and the fault did not name that file among its
  needs. eb53cf9 adds it, and the block's sign-off ran again on the same
  databases: `signoff run signoff/moosomin_svr.toml --record` gave `SIGNOFF
  PASS moosomin_svr: 31 passed`, and `signoff run signoff/moosomin_svr.toml
  --release` gave `SIGNOFF PASS moosomin_svr: 32 passed` (`runs/moosomin_svr/t10_signoff.txt`). So
  the block is signed off from the databases of that clean run, but not by
  a single `make signoff` from end to end: its sign-off step passed only
  on the second run, after the configuration change.
- Every other step of that `make signoff` passed: the hold ECO (135 hold
  buffers in one pass, hold +4.6 ps at FF and +3.4 ps at SS after it), the
  views of both levels with their read-backs, `make checks` on the final
  block (flat timing at SS, TT and FF in both modes, clocks, tile Liberty
  against flat timing, SLVT share, utilization, wells), the gate-level
  reset and scan simulations of both final netlists, the mutant
  equivalence proofs and the unit benches.

The table gives each target against the measured figure of B6 and T10
unless another run is named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput | 1.0 symbol per lane per cycle | 1.0 (`bench_lane_symbols_per_cycle`) | B6 and T10 sign-off |
| tracking loop | at most 32 cycles | 28 at LANES = 16, 24 at 12 | `tests/bench/loop_latency.sh` in `make signoff` (so-units) |
| tile setup at SS after placement | WNS at least −50 ps | 0.0 ps, ideal clocks | B4, 09b37fe |
| block setup at SS after placement | WNS at least −50 ps | +22.0 ps, ideal clocks | T3, 68a3a88 |
| tile sign-off, SS and FF, both modes | SIGNOFF PASS | PASS with `--record` and with `--release`: setup +7.9 ps at SS, hold +7.3 ps at FF, 0 DRC | B6 |
| tile insertion delay and skew | at most 350 ps and 80 ps | 195.6 ps and 10.7 ps at SS (sign-off) | B6 |
| tile static IR drop | at most 1.0 % | 0.24 % | B6 |
| SLVT share | at most 28 % | tile 24.5 %, controller 17.6 % | `make checks`, B6, T10 |
| tile utilization | at least 58 % (die cost) | 65.1 % with taps, die 31.968 x 113.400 um | B6 |
| channels between tiles | at most 10 um | 3.98 to 4.03 um | `make checks`, T10 |
| floorplan and scan targets | tile and block checks | 10 of 10 and 8 of 8 pass | B4, T3; in `make test` |
| cells at synthesis | 1.5 times the settings of 31,000 (tile) and 28,000 (controller) | tile 15,367, controller 36,493 | B6, T10 sign-off |
| coverage | 90 % of lines and branches | tile 94.0 % and 92.9 %, block 96.5 % and 94.0 % | B6 and T10 sign-off; `make test` |
| mutants | 85 % and 70 % | tile 30 of 30 and 20 of 20, block 28 of 30 and 18 of 20; the block's four survivors proved equivalent in functional mode (`formal/`) | B6 and T10 sign-off |
| four-state reset, scan shift | no unknown control output, every chain flushed | pass on the final tile and block: no unknown control output after the full reset or after each reset alone at its minimum length, all 11 block chains flushed | `tests/gate` in `make signoff`, B6, T10 |
| tile Liberty against flat timing | within 15 ps at SS, TT and FF | at most 5.6 ps (clock-to-output at SS), 3.0 ps on setup and hold arcs, 1.8 ps from the tile alone, every lookup inside the tables | `make checks`, T10 |
| block sign-off, both modes, SS and FF | SIGNOFF PASS | PASS with `--record` (31 passed) and with `--release` (32 passed), on the second sign-off run of the databases (see above) | T10, eb53cf9 |
| block setup and hold at sign-off | met | setup +24.0 ps at SS, hold +3.4 ps at SS and +4.6 ps at FF, both modes (42 of 42 slack items) | T10 sign-off |
| block static IR drop | at most 2.0 % | 1.56 % on VDD, 1.53 % on VSS (estimate: the SRAMs' power rests on their typical model) | T10 sign-off |
| block insertion delay and skew | at most 595 ps and 100 ps | 486.2 ps and 91.5 ps at SS from the block pin to every register, flat (357.7 and 55.9 at TT, 284.7 and 36.5 at FF) | `make checks`, T10 |
| top's share of insertion delay, spread at the tile pins | at most 345 ps, at most 20 ps | 228.6 to 236.3 ps at SS; spread 7.4 ps at SS, 6.4 at TT, 5.7 at FF | `make checks`, T10 |
| block routing and DRC | no overflow, no marker, DRC clean | no overflow, 0 router markers after detailed route and after the ECO; sign-off DRC passes | T10 |
| block LVS | pins on their nets | 7 of 7, wells included | T10 sign-off |
| clock transition | at most 100 ps at every clock-tree pin | 64.5 ps at SS, 59.3 at TT, 57.8 at FF over 21,833 pins | `make checks`, T10 |
| flat timing across the hierarchy, hold per hop | met at SS, TT and FF | met in both modes at every corner: setup +19.8 ps at SS, hold +0.9 ps at SS, +3.6 at TT, +1.4 at FF; all 426 hop lines pass | `make checks`, T10 |
| hand-off views | each read back by its consumer | all 75 read-backs pass; pin-order files equal the built ones (sign-off's rebuilt group) | `make views views-check`, T10 and B6 |
| tile input transition | at most 320 ps at every tile input (the kit's limit, carried by the views) | 196.8 ps at SS, no slew, load or fanout violation | T9 routed, before its ECO (T10 passes the sign-off's electrical group, 13 of 13) |

RTL freeze: the RTL is frozen at commit 68a3a88. After it, an RTL change needs
a reason from a report, a review or a failing test. The tile's die-area goal
of 3,990 um², from 2,128.7 um² of cells at 58 % utilization, stands in the
locked tile limits, and the tile's die of 3,625.2 um² meets it.

Open items (nothing is left in `signoff/pending`):

- The block's sign-off passed on its second run, after the fault
  configuration change of eb53cf9; a single `make signoff` from a clean
  checkout at eb53cf9 or later has not been run to its end.
- The ECO stage's check lists new markers of the router's DRC that fall in
  classes which the routed block already carries before the ECO (T10: one
  corner-spacing and one end-of-line keep-out marker on M3 between two
  nets, seven on one net), and leaves them to the sign-off DRC. That DRC
  runs its deck on 185 of the die's 923 windows, so whether a window
  covered those places was not read (`runs/moosomin_svr/eco_guard_t9.rst`).
- At SS the controller captures the inner tiles' sum_out about 121 ps after
  their launch, since the trees are balanced at FF; 135 hold buffers of the
  ECO carry these paths, and the flat hold slack there is +0.9 ps at SS.
- The block's skew at SS is 91.5 ps against its 100 ps limit.

## Known weaknesses

- Four mutants of the draw survive at the block level (28 of 30 and 18 of 20
  on T10's sign-off). Three are in the RAM wrappers' held read data and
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

## Running

The test command, which CI runs:

    make test

It runs the model tests (pytest), the unit benches of the tile and the
controller, the loop-latency bench, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, and the flow. The tile
is taken through global placement, which stops on an unconstrained
endpoint, a constraint name that matches nothing, an illegal macro or a
supply pin off its net, and then through placement for the views that the
block is placed with. The block's flow stops at global placement on the
same conditions. The floorplan and scan target checks run on each level's
placed database, and `signoff run --early` on each level's global
placement. The parts run side by side on fixed core counts, set for 15
cores by the `TEST_*` variables of the Makefile, and the command fails if
any part fails. It passed in 13 min 22 s in a fresh clone of 667644f (CI
set, HOME empty) on the 15 cores of this machine, and in 28 min 41 s on
eb53cf9 on 4 cores while the block's two sign-off runs held the other 11.

The implementation stages are make targets: `make help` lists them. Each stage
saves a database under `build/` and runs again only when the content of its
inputs changes. `make signoff` rebuilds every level from a clean checkout to
GDS, ECO included, runs the sign-off command at each level with `--record`,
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
alone (`make -C tests/gate all`), the mutant equivalence proofs (`make -C
formal all fault`) and the loop-latency bench. It takes several hours and
runs outside CI: 3 h 31 min for B6 and T10 on this machine's 15 cores.

The hand-off views are built from the final databases with `make views`
and read back with `make views-check` (both part of `make signoff`), into
`build/views/`; `doc/integration.rst` lists them. A release adds, after
`make signoff`, the sign-off command's release runs on the same databases:

    signoff run signoff/svr_lane.toml --release --out build/signoff/svr_lane.release
    signoff run signoff/moosomin_svr.toml -D top_build=build/moosomin_svr --release \
      --out build/signoff/moosomin_svr.release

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
