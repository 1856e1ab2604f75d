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

The routed tile of the whole run `signoff_2a89544` (drawn by
`scripts/layout_picture.py` from its GDS), 146.88 x 73.44 um: M2 grey,
M3 blue, M4 red, M5 green, M6 orange.

![Routed top](runs/grs_top_layout.png)

The routed top of the same run, 1,254.96 x 89.64 um: eight tiles in a row
under the band of the top's logic; M4 red, M5 green, M6 orange and the M7
straps blue.

## RTL freeze

The RTL is frozen at commit 1ea7ffe: no file under `rtl/` has changed since.
At freeze the tile is 40,467 cells and 5,123.15 um2 after synthesis, and
5,569.4 um2 with its scan flops. At 54% utilization that gives a core of
144.72 x 71.28 um (10,315.6 um2, 53.99%) and a tile outline of
146.88 x 73.44 um.

## Targets and measured results

Figures come from the whole `make signoff` run `signoff_2a89544` (commit
2a89544, a clean clone with an empty `build/`, 5 h 6 min), all with the
RTL of the freeze, unless a row names another run. In that run the tile
got SIGNOFF PASS and every project check passed; the top's sign-off
failed one check, `drc`, on 356 markers of one rule that the top's power
grid stacks drew, and passed its 27 others. The later whole run
`signoff_0391ddc` (commit 0391ddc, 4 h 48 min, record
`runs/signoff_0391ddc.rst`) has the grid fix: the tile again got SIGNOFF
PASS with the same figures (and `--release` PASS), every project check
passed, the top's `drc` passed (0 markers in 227 of 1,134 windows) and
its setup at SS rose to +15.9 ps, but the top's `slack` failed on hold at
FF by 0.32 ps on two endpoints from `axi_clk` into `clk` (see Open).
`runs/signoff.csv` holds `signoff_0391ddc`'s figures. Only `signoff`
figures are signed off, so the top is not signed off at this commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 clusters per tile per cycle | 4 | `signoff_2a89544` (bench `+test=workload`, both levels) |
| Event latency | at most 16 cycles | 15 | `signoff_2a89544` |
| Track bus | exactly 2 cycles | 2 | `signoff_2a89544` |
| Core clock at SS | 1.0625 GHz, 0.63 V, 100 C | tile: +32.0 ps setup at SS, +6.1 ps hold at FF; top: +5.0 ps setup at SS, +9.4 ps hold at FF, all extracted; flat: every group met in both modes, worst +15.0 ps setup at SS and +3.2 ps hold at FF | `signoff_2a89544` |
| Clock insertion | at most 600 ps from `clk` to any tile register at SS, derived from the trunk (specification, Clock tree; 300 ps before) | 544.4 ps (`u_tile2`: pin at 364.2 ps plus 180.2 ps inside the tile) | `signoff_2a89544` |
| SLVT share | at most 32% per level | tile 2.53%, top 1.81% | `signoff_2a89544` |
| Tile utilization | 54% | 54.03% of the core for the frozen netlist; 58.9% routed, with the tree, repair and taps | `signoff_2a89544` |
| Channels | at most 10 um | 9.936 um | `signoff_2a89544` |
| Static IR drop | 3% at 1.25 x peak power per tile instance (tile share 0.6% at 1 x) | tile alone 0.45% (3.18 mV) at the workload's power; every tile instance at most 2.56% (17.92 mV, `u_tile3` VDD, top 12.52 plus tile 5.40) at 1.25 times, an estimate on placement parasitics; the top's own grid 0.96% | `signoff_2a89544` |
| Tile size | about 27,000 cells, ceiling 54,000 | 40,721 synthesized (AO221 and AO32 kept out), 44,420 routed | `signoff_2a89544` |
| Top size | about 14,000 cells, ceiling 28,000 | 5,024 synthesized, 23,282 routed (6,977 hold buffers after re-timing and 158 from the hold ECO) | `signoff_2a89544` |
| Coverage | 90% of lines and branches | top 99.28% lines, 98.84% branches; tile 100% and 100% | `signoff_2a89544` |
| Mutants | 85% and 70% caught | top 29 of 30 (one proved equivalent), 18 of 20; tile 30 of 30, 18 of 20 | `signoff_2a89544` |
| DRC | none | tile: 0 router violations, 0 in the kit's deck (36 of 120 windows); top: 0 router violations, 356 in the kit's deck, all of rule M5.AUX.3 (227 of 1,134 windows) | `signoff_2a89544` |
| Runtime | `make signoff` in at most 6 h, aim 5 h | 5 h 6 min (tile's detailed route 1 h 53 min) | `signoff_2a89544` |

`runs/signoff.csv` holds the figures that this run's `signoff --record`
wrote at both levels. The tile's figures equal those of the earlier whole
runs `signoff_f007a33` and `signoff_fdfbaa3`.

## Status

Closed at this commit:

- The specification, interface and review table, with the proof of the seam
  queue's bounds, and the clock insertion limit derived from the trunk
  (600 ps at SS, measured 544.4 ps in `signoff_2a89544`).
- Full RTL of both levels, frozen at 1ea7ffe.
- The reference model and the self-checking testbench; `make test` runs
  `signoff run --only lock,design,bench,mutants,coverage` on the top and
  `--only lock,design,bench` on the tile. The tile's bench runs the top's
  twelve tests and catches 30 of 30 mutants and 18 of 20 in control logic.
- SDC for both levels and both modes, with periods from one variable and
  budgets through `at_mean_arrival`.
- Scan: 16 chains in the tile (382 or 383 flops each) and 16 at the top
  (about 143 of the top's flops each, then tiles 0 to 7), stitched by
  location and again in clock order once the trees are built;
  `scan-sim-tile` and `scan-sim-top` shift a pattern through every chain,
  and `scan-sim-top-bad` shows the top's order rule failing a chain that
  runs through tile 3 before tile 2.
- The tile: SIGNOFF PASS in the whole run `signoff_2a89544`, 27 checks,
  and `signoff run --release` PASS on the same build, 28 checks with
  `record` compared (record `signoff_2a89544`); its LEF and Liberty views
  under `views/` equal that run's (`rebuilt`).
- The project's own checks (`make xcheck`, `check-vt-*`,
  `check-utilization`, `check-channels`, `check-clock-insertion`,
  `scan-sim-*`, `ir-tiles`, `flat-timing` with its table of the tile's
  views against flat timing), each seen to fail on a damaged input; all
  passed in `signoff_2a89544`.
- `make handoff`, which writes every hand-off view of both levels (22 in
  `signoff_2a89544`), and the IR report of every tile instance.
- At the top in `signoff_2a89544`: `equiv`, `gatesim`, `electrical`,
  `slack` and 23 other checks of sign-off passed, with the fixes of
  ff69a78 (a chain's exit pin) and cb67950 (slew repair after the
  re-timing's legalization, the hold ECO on the extraction) that made
  those four fail in `signoff_f007a33` and `signoff_fdfbaa3`; flat timing
  passed in both modes.

Changed since the run:

- The top's M2-to-M7 power stacks put M3, M4 and M5 pads on their tracks
  and no longer M6 (`flow/top/pdn.tcl`): with both M4 and M6 on their
  tracks, pdngen joined a stack's V4 and V5 cuts with a 24 nm M5 piece
  beside the 46 nm pad where the two tracks lie apart, and the deck
  marked each jog under M5.AUX.3 ("M5 may not bend"), 356 markers in the
  top's sign-off of `signoff_2a89544`. On that run's pins database the
  grid stage now gives no 24 nm M5 piece (408 before) and the same number
  of stacks, and the top's global route on it has no overflow and keeps
  26.8 ps of setup at SS after repair (record `signoff_2a89544`). The
  top's detailed route and deck on the new grid ran in `signoff_0391ddc`:
  0 router violations and 0 deck markers.

Open, each with its figure:

- The top is not signed off: in `signoff_0391ddc` its `slack` failed on
  hold at FF, -0.32 ps at `u_cfg_fanout.return_band_rdata[105]_reg/SI`
  from `s_axi_rdata[25]_reg` and -0.09 ps at `issue_wdata[16]_reg/D`, both
  from `axi_clk` into `clk`. The hold ECO saw both at +10.5 and +10.2 ps;
  its detailed route then routed again two nets of the `axi_clk` chain
  that it had not touched (about 5 fF lighter each), which clocks every
  `axi_clk` register 10.5 ps earlier at FF. The ECO does not time its
  routed result on its own extraction; that second look and pass is the
  fix, not yet written or run. Every other check of the top passed there,
  `drc` among them, so the grid fix of 5ed5823 holds.
- In `signoff_2a89544` the top's `drc` failed on 356 markers of M5.AUX.3
  in 227 of 1,134 windows; `signoff_0391ddc`, with the grid fix, has none.
- Release 1.0 is not made (see below).
- The top's setup margin at SS was +5.0 ps in `signoff_2a89544`
  (`scan_in[12]` into `u_tile0`) and +15.9 ps in `signoff_0391ddc`
  (`scan_in[8]`), against the 9.4 ps aimed at; its hold margin at FF
  is -0.3 ps there (above);
  the tile's worst slew is 15.5 ps under its 320 ps limit (4.8%), short of
  the 5% aim by 0.5 ps (`signoff_2a89544`).
- Runtime: 5 h 6 min in `signoff_2a89544` and 4 h 48 min in
  `signoff_0391ddc` (tile layout 7,349 s), against the five hours aimed
  at. The tile's layout step took 7,466 s there (6,808 s of it the
  detailed route) against 3,276 s in `signoff_fdfbaa3`, with the same flow
  files and the same figures; the cause, the host or its load, was not
  examined.
- The top's hold buffers: 5,068 after the tree, 6,977 after re-timing,
  89% of those after the tree on paths from the chip's inputs into tile
  pins, where the port budgets launch at the early-derated mean register
  arrival and the tile's views hold for 78 to 86 ps at FF (record
  `signoff_f007a33`).
- After the top's re-timing, 11 tile inputs of the seam links read up to
  5.4 ps over the views' 30 ps slew limit at SS on global-route wires;
  after the route none was over (`signoff_2a89544`).
- Counted from the mean clock arrival rather than from the reference
  register's derated arrival, `scan_out` of tile 7's chain 2 misses setup by
  22.2 ps at SS in mode func, where nothing reads it (16.2 ps in sign-off;
  run `top_clock_insertion`).
- Hold on the tile's outputs reads 7 to 24 ps better on its views than
  flat, since a view's clock-to-output arc is one late table
  (`signoff_2a89544`, table of flat timing); the top's hold ECO keeps
  that margin with an early derate of 0.85 on the tiles' outputs, and
  flat timing checks it.
- The IR report's power and drops rest on parasitics estimated from
  placement.
- At the top, sign-off's DRC deck ran on 227 of the die's 1,134 windows,
  and at the tile on 36 of 120 (`signoff_2a89544`); the other windows
  were not checked.

## Release 1.0

Not made. The tile's `signoff run --release` passed on the build of
`signoff_2a89544` (SIGNOFF PASS, 28 checks). The top's release run was
stopped once its sign-off had failed `drc`. Release 1.0 waits for one
whole `make signoff` run of one commit with SIGNOFF PASS at both levels
and every project check passing, and for `signoff run --release` at both
levels on it.

## Using the repository

The tools are the ones installed on the `chip` machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Nothing else is installed.

| Command | What it does |
|---|---|
| `make test` | the CI test, about 13 to 20 minutes (756 s in CI on a clean checkout of 2a89544, 1,161 s beside another run): `signoff run --only lock,design,bench,mutants,coverage` on `grs_top` and `--only lock,design,bench` on `grs_tile`, the tile flow through global placement with its checks and their failing cases, `signoff run --early` on both levels, the four-state check and the scan shift on the tile stitched at global placement, each with its failing case |
| `make signoff` | both levels from the RTL to GDS, `signoff run --record` on each, then every project check and the hand-off views on the final layouts, with independent steps side by side (`scripts/signoff_run.sh`, which logs each step's wall time in `build/signoff_run/`); its whole runs so far (`signoff_f007a33`, `signoff_fdfbaa3`, `signoff_2a89544`) signed off the tile and failed at the top, and `signoff_cb67950` was stopped before its end; `signoff_2a89544` took 5 h 6 min; `SIGNOFF_RECORD=` holds a run to the committed figures instead of writing them |
| `make bench` | the top-level testbench alone, in Verilator (`tb/run_bench.sh`) |
| `make units` | the unit benches of the tile and top units |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views` | the tile's stages, in `build/grs_tile/` (`tile-route` includes the slew ECO and fill); `tile-grt-views` writes timing views from global routing, so that the top can start before the tile is routed |
| `make top-place top-cts top-grt top-retime top-route top-route-fix top-eco top-hold-eco top-final` | the top's stages, in `build/grs_top/`: placement, trees and global routing on the tile's views from global routing (`TOP_TILE_DIR`, by default `build/grs_tile/grt_views`), then re-timing, the detailed route, the route fix, the threshold-voltage ECO, the hold ECO with its incremental route in two passes (the second on the extraction of the first), and the final stage on the tile's final views (`TOP_ECO_TILE_DIR`, by default `build/grs_tile`) |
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
