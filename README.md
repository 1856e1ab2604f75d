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

The routed tile of the whole run `signoff_f007a33` (drawn by
`scripts/layout_picture.py` from its GDS), 146.88 x 73.44 um: M2 grey,
M3 blue, M4 red, M5 green, M6 orange.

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

Figures come from the runs named, each recorded in `runs/`, all with the
RTL of the freeze. Only `signoff` figures are signed off. The tile's
figures come from the whole `make signoff` run `signoff_f007a33` (commit
f007a33, moved to 159f248 before its sign-off steps, which changed no flow
stage), which signed off the tile; in that run the top's sign-off failed
(see Open). The top's figures still come from the
earlier flow's databases: the top routed from commit 9346723 (run
`top_route_edge`) with its ECO and route fix at c3d75f7 (runs `top_eco`,
`top_route_fix`), on the views of the earlier tile.
The whole run `signoff_fdfbaa3` (commit fdfbaa3, 1 h 46 min) signed off
the tile again and repeated the top's four failures of `signoff_f007a33`
(equivalence and gate-level simulation, hold at FF -24.5 ps, slew 329 ps
against 320, sign-off killed for memory). Commits ff69a78 and cb67950
fix all four; on a route of the flow of cb67950 (run `top_hold_eco`,
whose re-timing and ECOs read the committed tile views) 28 of the top's
sign-off checks passed, among them `equiv`, `gatesim`, `electrical` and
`slack`, and flat timing passed, before the session stopped that run in
`drc`. The whole run of cb67950 (`signoff_cb67950`) was stopped with
the session in the top's layout. No run yet is the whole run that signs
off both levels.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 clusters per tile per cycle | 4.000 | `signoff_tile_vt` (bench `+test=workload`) |
| Event latency | at most 16 cycles | 15 | `signoff_tile_vt` |
| Track bus | exactly 2 cycles | 2 | `signoff_tile_vt` |
| Core clock at SS | 1.0625 GHz, 0.63 V, 100 C | tile: +32.0 ps setup at SS, +6.1 ps hold at FF (`signoff_f007a33`); top: +5.4 ps setup at SS, +4.2 ps hold at FF in both modes, all extracted; flat: -22.8 ps setup at SS on one path (`scan_in[15]` into tile 0's first scan input), every other group and corner met, hold +1.9 ps at worst | `signoff_f007a33`, `signoff_top_fix`, `flat_timing_eco` |
| Clock insertion | at most 600 ps from `clk` to any tile register at SS, derived from the trunk (specification, Clock tree; 300 ps before) | 566.2 ps (tile pins at 376.5 to 387.4 ps, plus 178.8 ps inside the tile), extracted | `top_clock_insertion` |
| SLVT share | at most 32% per level | tile 2.51%, top 1.23% | `own_checks_eco` |
| Tile utilization | 54% | 53.99% of the core for the frozen netlist; 59.2% routed, with the tree, repair and taps | `own_checks_eco` |
| Channels | at most 10 um | 9.936 um | `own_checks_eco` |
| Static IR drop | 3% at 1.25 x peak power per tile instance (tile share 0.6% at 1 x) | tile alone 0.45% (3.18 mV) at the workload's power, with M5 straps at 5.4 um (`signoff_f007a33`); every tile instance at most 2.24% (15.65 mV, `u_tile3` VDD, top 12.48 plus tile 3.18) at 1.25 times, an estimate; the top's own grid 0.96% in `signoff` | `signoff_f007a33`, `own_checks_eco`, `signoff_top_fix` |
| Tile size | about 27,000 cells, ceiling 54,000 | 40,721 synthesized (AO221 and AO32 kept out), 44,420 routed | `signoff_f007a33` |
| Top size | about 14,000 cells, ceiling 28,000 | 5,024 synthesized, 22,422 routed (about 7,360 of them hold buffers: 7,262 from global routing and 101 from the ECO) | `top_eco` |
| Coverage | 90% of lines and branches | top 99.28% lines, 98.84% branches; tile 100% and 100% | `mutants_tile`, `signoff_f007a33` |
| Mutants | 85% and 70% caught | top 29 of 30, 18 of 20; tile 30 of 30, 18 of 20 | `make test` (clean clone of c3d75f7), `signoff_f007a33` |
| DRC | none | tile: 0 router violations, 0 in the kit's deck (36 of 120 windows); top: 0 router violations, 0 in the kit's deck (227 of 1,134 windows) | `signoff_f007a33`, `signoff_top_fix` |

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
- The tile: SIGNOFF PASS in the whole `make signoff` run
  `signoff_f007a33`, 26 checks, on the flow of this commit, with its figures
  recorded in `runs/signoff.csv`; its LEF and Liberty views are committed
  under `views/` and held to the rebuild by `[[rebuilt]]`.
- The top: SIGNOFF PASS (run `signoff_top_fix`), 29 checks, on the
  database of the earlier flow.
- The project's own checks (`make xcheck`, `check-vt-*`,
  `check-utilization`, `check-channels`, `check-clock-insertion`,
  `scan-sim-*`, `ir-tiles`, `flat-timing` with its table of the tile's
  views against flat timing), each seen to fail on a damaged input.
- `make handoff`, which writes every hand-off view of both levels, and the
  IR report of every tile instance (run `handoff_views`).

Changed since the last signed-off top, run whole in `signoff_f007a33`,
where the top's sign-off failed:

- The tile's grid has its M5 straps at the platform's 5.4 um pitch, and
  the tile's synthesis keeps AO221 and AO32 out, whose pins the router
  can't reach: 11,096 markers after the first route pass against 12,735
  (runs `tile_grid`, `signoff_f007a33`), and a drop of 0.45% in sign-off.
- The top's M2-to-M7 via stacks have one column of cuts on the tracks:
  30% fewer markers at each tenth of the first pass on one placement (run
  `tile_grid`); in the whole run the top routed clean in one route of
  48 minutes, with nothing left for the route fix.
- The tile's chains are stitched again in clock order after the tree, and
  its repairs keep 10 ps of setup and hold and 10% of slew (run
  `tile_closure`); the top's segments and `axi_clk` are balanced at FF and
  its chains stitched again in clock order (run `top_hold`).
- The tile's views carry input checks measured with the derates and state
  their slew range as `max_transition` on every input pin, 30 ps at SS and
  20 ps at FF (run `tile_views_flat`).
- The top is re-timed on the tile's final views before a single detailed
  route, reads parasitics before its SDC in every stage, and gets a
  threshold-voltage ECO that routes nothing again (run `top_retime`).
- The top's tree stage takes a chain's exit pin only where every net on
  to the port carries the chain alone (commit ff69a78): moving a shared
  placement buffer had rewired a read mux of `u_cfg_fanout`, which made
  `equiv` and `gatesim` fail in `signoff_f007a33` and `signoff_fdfbaa3`.
  On a route of the new flow both pass (run `top_hold_eco`).
- The top's re-timing repairs slew again after its legalization, and a
  hold ECO on the extraction adds delay cells to 10 ps of hold at FF, with
  the tiles' outputs derated for the views' optimism, and a buffer halfway
  along each wire within 5% of its slew limit, then routes those nets
  again (commit cb67950). In run `top_hold_eco` hold at FF went from
  -10.0 to +10.2 ps on the extraction with 170 cells, no pin was over its
  slew limit, sign-off's `equiv`, `electrical`, `slack` and `gatesim`
  passed (setup +5.0 ps, hold +9.4 ps) and flat timing passed in both
  modes (hold at FF +3.2 ps at worst).
- `make signoff` runs the top's sign-off alone after flat timing and the
  checks, since beside them it was killed for want of memory.

Open, each with its figure:

- No whole `make signoff` run has yet passed at both levels. The whole
  run `signoff_cb67950` (clean clone of cb67950, started 20:18 UTC)
  reached the top's layout and the tile's sign-off and was stopped with
  the session (record `signoff_cb67950`). On run `top_hold_eco` the top's
  `mutants`, `drc`, `levels`, `goals`, `faults` and `record` did not
  report before that session stopped.
- Runtime: the whole run `signoff_fdfbaa3` took 1 h 46 min to the end of
  its steps, against 5 h 2 min to the same point in `signoff_f007a33` on
  an earlier machine with the same flow files (the tile's layout 3,276 s
  against 11,358 s); the cause was not examined. The top's hold ECO adds a
  detailed route of 25 minutes at 12 threads, most of it the router's
  first two passes over the whole die (run `top_hold_eco`).
- After the top's re-timing, 11 tile inputs of the seam links read up to
  5.4 ps over the views' 30 ps slew limit at SS on global-route wires
  (run `top_hold_eco`); after the route none was over.
- The top's hold buffers: 5,068 after the tree in that run, 89% of them
  on paths from the chip's inputs into tile pins, where the port budgets
  launch at the early-derated mean register arrival and the tile's views
  hold for 78 to 86 ps at FF (record `signoff_f007a33`).
- Flat timing on the earlier databases (run `flat_timing_eco`) failed on
  one path in mode func at SS, -22.8 ps from `scan_in[15]` into tile 0; on
  the layouts of run `top_hold_eco` every group meets in both modes.
- Counted from the mean clock arrival rather than from the reference
  register's derated arrival, `scan_out` of tile 7's chain 2 misses setup by
  22.2 ps at SS in mode func, where nothing reads it (16.2 ps in sign-off;
  run `top_clock_insertion`).
- Hold on the tile's outputs reads 10 to 24 ps better on its views than
  flat, since a view's clock-to-output arc is one late table (run
  `tile_views_flat`); flat timing holds the margin.
- The tile's worst slew in sign-off is 15.5 ps under its 320 ps limit
  (4.8%), short of the 5% aim by 0.5 ps (run `signoff_f007a33`).
- At the top, sign-off's DRC deck ran on 227 of the die's 1,134 windows
  (run `signoff_top_fix`), and at the tile on 36 of 120 (run
  `signoff_f007a33`); the other windows were not checked.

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
| `make signoff` | both levels from the RTL to GDS, `signoff run --record` on each, then every project check and the hand-off views on the final layouts, with independent steps side by side (`scripts/signoff_run.sh`, which logs each step's wall time in `build/signoff_run/`); its whole runs so far (`signoff_f007a33`, `signoff_fdfbaa3`) signed off the tile and failed at the top, and `signoff_cb67950` was stopped before its end; `SIGNOFF_RECORD=` holds a run to the committed figures instead of writing them |
| `make bench` | the top-level testbench alone, in Verilator (`tb/run_bench.sh`) |
| `make units` | the unit benches of the tile and top units |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views` | the tile's stages, in `build/grs_tile/` (`tile-route` includes the slew ECO and fill); `tile-grt-views` writes timing views from global routing, so that the top can start before the tile is routed |
| `make top-place top-cts top-grt top-retime top-route top-route-fix top-eco top-hold-eco top-final` | the top's stages, in `build/grs_top/`: placement, trees and global routing on the tile's views from global routing (`TOP_TILE_DIR`, by default `build/grs_tile/grt_views`), then re-timing, the detailed route, the route fix, the threshold-voltage ECO, the hold ECO with its incremental route, and the final stage on the tile's final views (`TOP_ECO_TILE_DIR`, by default `build/grs_tile`) |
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
