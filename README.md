# Rila-GRS

Rila-GRS is the calorimeter-to-track geometric reshuffler of a Level-1 trigger
correlator, in ASAP7 at 1.0625 GHz. Eight identical sector tiles (`grs_tile`,
one per 45-degree phi sector) take four calorimeter links each, open a phi
window for every cluster, copy clusters whose window crosses a sector edge to
the neighbouring tile, and keep each 54-cycle event's 12 highest-ET
candidates in a double-buffered sorted list. The top (`grs_top`) holds the
AXI4-Lite slave, the configuration fan-out, the seam ring with its wrap, the
event-frame counter, the reset pipelines and the output streams. A 256-bit
track bus crosses every tile through two register stages.

![Routed tile](runs/grs_tile_layout.png)

The routed tile (run `tile_route`, drawn by `scripts/layout_picture.py`
from its GDS; the threshold-voltage swap of `tile_eco_vt` left its wires
as they were), 146.88 x 73.44 um: M2 grey, M3 blue, M4 red, M5 green,
M6 orange.

![Routed top](runs/grs_top_layout.png)

The routed top (run `top_route_fix`), 1,254.96 x 89.64 um: eight tiles
in a row under the band of the top's logic; M4 red, M5 green, M6 orange
and the M7 straps blue.

## RTL freeze

The RTL is frozen at commit 1ea7ffe: no file under `rtl/` has changed since.
At freeze the tile is 40,467 cells and 5,123.15 um2 after synthesis, and
5,569.4 um2 with its scan flops. At 54% utilization that gives a core of
144.72 x 71.28 um (10,315.6 um2, 53.99%) and a tile outline of
146.88 x 73.44 um.

## Targets and measured results

Figures come from the runs named, each recorded in `runs/`. The tile was
routed from commit d484a0a (run `tile_route`) and given its slew ECO at
cb9eb1d (run `tile_eco_vt`); the top was routed from commit 9346723 (run
`top_route_edge`) and given its ECO and route fix at c3d75f7 (runs
`top_eco`, `top_route_fix`), all with the RTL of the freeze. Only
`signoff` figures are signed off. The flow at this commit differs from the
one that built those databases (scan order after the tree, repair margins,
bounded tile views, the top's re-timing stage) and has not yet been run
whole, so no figure below comes from it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 clusters per tile per cycle | 4.000 | `signoff_tile_vt` (bench `+test=workload`) |
| Event latency | at most 16 cycles | 15 | `signoff_tile_vt` |
| Track bus | exactly 2 cycles | 2 | `signoff_tile_vt` |
| Core clock at SS | 1.0625 GHz, 0.63 V, 100 C | tile: +15.4 ps setup at SS, +1.5 ps hold at FF; top: +5.4 ps setup at SS, +4.2 ps hold at FF in both modes, all extracted; flat: -22.8 ps setup at SS on one path (`scan_in[15]` into tile 0's first scan input), every other group and corner met, hold +1.9 ps at worst | `signoff_tile_vt`, `signoff_top_fix`, `flat_timing_eco` |
| Clock insertion | at most 600 ps from `clk` to any tile register at SS, derived from the trunk (specification, Clock tree; 300 ps before) | 566.2 ps (tile pins at 376.5 to 387.4 ps, plus 178.8 ps inside the tile), extracted | `top_clock_insertion` |
| SLVT share | at most 32% per level | tile 2.51%, top 1.23% | `own_checks_eco` |
| Tile utilization | 54% | 53.99% of the core for the frozen netlist; 59.2% routed, with the tree, repair and taps | `own_checks_eco` |
| Channels | at most 10 um | 9.936 um | `own_checks_eco` |
| Static IR drop | 3% at 1.25 x peak power per tile instance (tile share 0.6% at 1 x) | tile alone 0.31% (2.16 mV) at the workload's power; every tile instance at most 2.24% (15.65 mV, `u_tile3` VDD, top 12.48 plus tile 3.18) at 1.25 times, an estimate; the top's own grid 0.96% in `signoff` | `signoff_tile_vt`, `own_checks_eco`, `signoff_top_fix` |
| Tile size | about 27,000 cells, ceiling 54,000 | 40,467 synthesized, 45,137 routed | `signoff_tile_vt` |
| Top size | about 14,000 cells, ceiling 28,000 | 5,024 synthesized, 22,422 routed (about 7,360 of them hold buffers: 7,262 from global routing and 101 from the ECO) | `top_eco` |
| Coverage | 90% of lines and branches | top 99.28% lines, 98.84% branches; tile 100% and 100% | `mutants_tile`, `signoff_tile_vt` |
| Mutants | 85% and 70% caught | top 29 of 30, 18 of 20; tile 30 of 30, 18 of 20 | `make test` (clean clone of c3d75f7), `signoff_tile_vt` |
| DRC | none | tile: 0 router violations, 0 in the kit's deck; top: 0 router violations, 0 in the kit's deck (227 of 1,134 windows) | `signoff_tile_vt`, `signoff_top_fix` |

## Status

Closed at this commit:

- The specification, interface and review table, with the proof of the seam
  queue's bounds, and the clock insertion limit derived from the trunk
  (600 ps at SS, measured 566.2 ps, run `top_clock_insertion`).
- Full RTL of both levels, frozen at 1ea7ffe.
- The reference model and the self-checking testbench; `make test` runs
  `signoff run --only lock,design,bench,mutants,coverage` on the top and
  `--only lock,design,bench` on the tile. The tile's bench runs the top's
  twelve tests and catches 30 of 30 mutants and 18 of 20 in control logic
  (run `mutants_tile`).
- SDC for both levels and both modes, with periods from one variable and
  budgets through `at_mean_arrival`.
- Scan: 16 chains in the tile (382 or 383 flops each) and 16 at the top
  (about 143 of the top's flops each, then tiles 0 to 7), stitched by
  location and again in clock order once the trees are built;
  `scan-sim-tile` and `scan-sim-top` shift a pattern through every chain,
  and `scan-sim-top-bad` shows the top's order rule failing a chain that
  runs through tile 3 before tile 2.
- The tile: SIGNOFF PASS (run `signoff_tile_vt`), 26 checks, on the
  database of the earlier flow.
- The top: SIGNOFF PASS (run `signoff_top_fix`), 29 checks, on the
  database of the earlier flow.
- The project's own checks (`make xcheck`, `check-vt-*`,
  `check-utilization`, `check-channels`, `check-clock-insertion`,
  `scan-sim-*`, `ir-tiles`, `flat-timing` with its table of the tile's
  views against flat timing), each seen to fail on a damaged input.
- `make handoff`, which writes every hand-off view of both levels, and the
  IR report of every tile instance (run `handoff_views`).

Changed at this commit, checked up to global routing but not yet routed
and signed off (`make tile-grt tile-grt-views top-grt` in a clean clone of
f20c2d2 ran through by make alone, run `flow_grt_check`):

- The tile's chains are stitched again in clock order after the tree, and
  its repairs keep 10 ps of setup and hold and 10% of slew: 2,381 hold
  buffers after the tree against 3,500 (run `tile_closure`).
- The top's segments and `axi_clk` are balanced at FF and its chains
  stitched again in clock order: 1,905 hold buffers after the tree against
  7,234, and 16,924 cells after global routing against 22,306, on the
  earlier tile's views (run `top_hold`). On the new tile's views the tree
  stage inserts 5,519 (3,629 of them before the top's own cells, 1,841
  before tile inputs, run `flow_grt_check`); the cause is not traced.
- The tile's views carry input checks measured with the derates and state
  their slew range as `max_transition` on every input pin, 30 ps at SS and
  20 ps at FF (run `tile_views_flat`). The top built before them has 805
  tile pins over that limit.
- The top is re-timed on the tile's final views before a single detailed
  route, reads parasitics before its SDC in every stage, and gets a
  threshold-voltage ECO that routes nothing again (run `top_retime`).

Open, each with its figure:

- The tile's detailed route: iteration 0 leaves 11,830 to 13,709 markers
  and the route took 3 hours 20 minutes at 11 threads (runs `tile_route`,
  `tile_closure`). The largest concentration found is the M2 to M5 via
  stacks of the tile's grid (22% of the markers beside the M5 VDD straps);
  no grid change has been tried.
- The top's single detailed route left 24 markers on M3 beside supply via
  stacks after seven iterations (run `top_retime`), so the route-fix stage
  stays in the flow and may cost a second route.
- `make signoff` has not been run whole from a clean checkout; by its
  stages it needs more than the six hours it must take.
- Flat timing (run `flat_timing_eco`) fails on one path in mode func at
  SS: -22.8 ps from `scan_in[15]` into the scan input of tile 0's first
  flop of chain 15, where the top delivers 183 ps of slew to the pin. The
  bounded views and the re-timing stage bring that pin to 21.5 ps and the
  path to +97.0 ps on estimates (run `top_retime`); not yet routed.
- Counted from the mean clock arrival rather than from the reference
  register's derated arrival, `scan_out` of tile 7's chain 2 misses setup by
  22.2 ps at SS in mode func, where nothing reads it (16.2 ps in sign-off;
  run `top_clock_insertion`).
- Hold on the tile's outputs reads 10 to 24 ps better on its views than
  flat, since a view's clock-to-output arc is one late table (run
  `tile_views_flat`); flat timing holds the margin.
- About 1,400 of the top's hold buffers stay on the calorimeter and track
  inputs into the tiles, which the 5% clock derates on the insertion cost
  about 30 ps of hold at FF (runs `top_hold`, `top_clock_insertion`).
- The tile's `scan_en` leaf buffers reached 312.8 ps of slew on the
  global-route estimate, over the 5% margin (304 ps) that the repairs now
  keep elsewhere (run `tile_closure`).
- At the top, sign-off's DRC deck ran on 227 of the die's 1,134 windows
  (run `signoff_top_fix`); the other windows were not checked.
- The committed tile views under `views/` and their `[[rebuilt]]` entries
  wait for the whole run.

## Release 1.0

Not made. Release 1.0 waits for one whole `make signoff` run of the flow at
one commit, from an empty `build/`, with SIGNOFF PASS at both levels and
every project check passing, and for `signoff run --release` at both
levels on it.

## Using the repository

The tools are the ones installed on the `chip` machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Nothing else is installed.

| Command | What it does |
|---|---|
| `make test` | the CI test, about 15 minutes (877 s on a clean clone of 002d958 with an empty HOME, 1,161 s beside another run): `signoff run --only lock,design,bench,mutants,coverage` on `grs_top` and `--only lock,design,bench` on `grs_tile`, the tile flow through global placement with its checks and their failing cases, `signoff run --early` on both levels, the four-state check and the scan shift on the tile stitched at global placement, each with its failing case |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, then every project check and the hand-off views on the final layouts, with independent steps side by side (`scripts/signoff_run.sh`, which logs each step's wall time in `build/signoff_run/`); it has not been run whole |
| `make bench` | the top-level testbench alone, in Verilator (`tb/run_bench.sh`) |
| `make units` | the unit benches of the tile and top units |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views` | the tile's stages, in `build/grs_tile/` (`tile-route` includes the slew ECO and fill); `tile-grt-views` writes timing views from global routing, so that the top can start before the tile is routed |
| `make top-place top-cts top-grt top-retime top-route top-route-fix top-eco top-final` | the top's stages, in `build/grs_top/`: placement, trees and global routing on the tile's views from global routing (`TOP_TILE_DIR`, by default `build/grs_tile/grt_views`), then re-timing, the detailed route, the route fix, the threshold-voltage ECO and the final stage on the tile's final views (`TOP_ECO_TILE_DIR`, by default `build/grs_tile`) |
| `make handoff`, `views` | every hand-off view of both levels into `build/handoff/`, and the tile's LEF and Liberty with their head lines into `views/` |
| `make xcheck`, `check-vt-tile`, `check-vt-top`, `check-utilization`, `check-channels`, `check-clock-insertion`, `scan-sim-tile`, `scan-sim-top`, `ir-tiles`, `flat-timing` | the project's own checks of what `signoff` does not measure (see the implementation notes, Project checks); `own-checks-bad`, `scan-sim-bad`, `scan-sim-top-bad`, `ir-tiles-bad`, `check-clock-insertion-bad` and `flat-timing-bad` show each of them failing on a damaged input |

`build/` holds every generated file and is not committed. Each flow stage
saves a database and is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the function, pipeline, clocking, resets,
  floorplan, power grid and scan plan, with the seam queue's bounds.
- `doc/interface.rst`: every port and register, and what is seen where
  requests meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/integration.rst`: the integration notes for placing `grs_top` on a
  chip: outline, pins, supply, clocks, resets, scan, port budgets, the tile
  views' slew range, the views and the IR report.
- `doc/implementation.rst`: the implementation notes of both levels, with
  the project checks.
- `runs/`: the table of runs and a record of each run that decided something.
