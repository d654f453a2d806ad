# moosomin-svr

moosomin-svr is the Stokes-vector polarization demultiplexer and self-coherent
carrier recovery of one receive channel, built for ASAP7 at 1.0 GHz. Sixteen
lane tiles (`svr_lane`, hardened once) sit in one row along the south edge, eight
on each side of a flat controller (`moosomin_svr`) with three SRAMs. Each tile
derotates its lane's Stokes vector, rebuilds the field, corrects its phase, slices
16QAM and adds its share of the tracking statistics to sums that ripple towards
the controller, which steers the rotation with a constant-modulus law.

![Placed block, run T2](runs/moosomin_svr/place_t2.png)

The design is described in `doc/specification.rst` (function, formats, pipelines,
clocks, resets, floorplan and sizes), `doc/interface.rst` (ports, register map and
the outcome wherever requests meet) and `doc/design_review.rst` (review findings
and the test or run that covers each).

## Status

The RTL, the reference model and the testbench are complete at full size
(LANES = 16) and agree bit for bit. Both levels are synthesized and placed. The
clock trees, routing, GDS and the full sign-off runs are not done, so nothing is
signed off. The table gives each target against the latest measured figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput | 1.0 symbol per lane per cycle | 1.0 (`bench_lane_symbols_per_cycle`) | signoff bench, f718857 |
| tracking loop | at most 32 cycles | 28 at LANES = 16, 24 at 12 | `tests/bench/loop_latency.sh`, 07da03a |
| tile setup at SS after placement | WNS at least −50 ps | −46.1 ps, ideal clocks | L10, 649e770 |
| block setup at SS after placement | WNS at least −50 ps | −73.9 ps, ideal clocks (open) | T2, 649e770 |
| SLVT share | at most 28 % | tile 22.5 %, block 17.6 % | L10, T2 |
| tile utilization | 58 % | 58.0 % at the floorplan, 63.0 % placed | L10 |
| channels between tiles | at most 10 um | 3.98 to 4.03 um | T2 |
| floorplan and scan targets | tile and block checks | 10 of 10 and 8 of 8 pass | L10, T2 |
| cells | tile 52,000, controller 28,000 (ceilings) | tile 15,316, controller 32,555 | L9, T1 |
| coverage and mutants | signoff bars | pass at both levels | signoff coverage,mutants |
| insertion delay, skew, IR drop, hold, DRC, LVS | see the limits | not measured yet | |

Open items: the block's placed setup misses by 74 ps, all in the tracker's
single-cycle arithmetic (means, state update, steering products), which needs
RTL pipelining; the tile misses by 46 ps on its θ update. The tile has been
routed once with no DRC or antenna violation, but its finish stage (fill,
GDS) stops on missing fill cells, so there is no GDS, no routed view and no
full sign-off run at either level. Flat timing, IR drop, the clock trees'
insertion and skew against their limits, the four-state reset simulation and
the scan shift simulation are not run.

## Known weaknesses

- Four mutants of the draw survive at the block level: held read data of the
  history and capture RAM wrappers (mutants 18, 21, 98) and one extra capture
  read (91). The core side takes memory data only in the cycle after its own
  read of that RAM, so the held copy never reaches an output in functional
  mode. An SBY property supported this, but it modelled the clock gates as
  always open, so it is not a complete proof and was not committed.
- The `track_oblique` case reaches survivor 7 through one sample chosen so that
  the flipped power mean lands next to a rounding step. A change of the model
  before that cycle can move it.
- The model-free decision checks of the directed runs cover only M = I,
  r = 256 and θ = 0. Tracking, phase loops and flips are covered by the
  model-compared cases.
- g2, g3 and d never saturate from the ports in any case, so their clamps are
  covered only by the model's directed tests.

## Running

The test command, which CI runs:

    make test

It runs the model tests (pytest), the unit benches of the tile and the
controller, the loop-latency bench, `signoff run --only lock,design,bench` at
both levels with mutants at the block level, and the flow of both levels through
global placement with the floorplan and scan target checks and
`signoff run --early` on each placed database. It takes about 45 minutes on 15
cores.

The implementation stages are make targets: `make help` lists them
(`lane-synth`, `lane-floorplan`, `lane-pdn`, `lane-gpl`, `lane-place`,
`lane-views`, `top-synth`, `top-floorplan`, `top-pdn`, `top-gpl`, `top-place`,
`top-check`). Each stage saves a database under `build/` and runs again only when
the content of its inputs changes.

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
| `tests/` | model tests, unit benches, generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode, pin-order file |
| `flow/` | synthesis, floorplan, power grid, placement and scan scripts, target checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run records, report excerpts and layout pictures |
| `doc/` | specification, interface, review record |
