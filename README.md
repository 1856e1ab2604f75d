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

The routed tile (run `signoff_tile`), 146.88 x 73.44 um, M1 to M6.

![Routed top](runs/grs_top_layout.png)

The routed top (run `signoff_top`), 1,254.96 x 88.56 um: eight tiles in a
row under the band of the top's logic, with the bump-fed M7 to M9 grid.

## RTL freeze

The RTL is frozen at commit 1ea7ffe: no file under `rtl/` has changed since.
At freeze the tile is 40,467 cells and 5,123.15 um2 after synthesis, and
5,569.4 um2 with its scan flops. At 54% utilization that gives a core of
144.72 x 71.28 um (10,315.6 um2, 53.99%) and a tile outline of
146.88 x 73.44 um.

## Targets and measured results

@@TARGETS@@

## Status

@@STATUS@@

## Using the repository

The tools are the ones installed on the `chip` machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Nothing else is installed.

| Command | What it does |
|---|---|
| `make test` | the CI test, about 30 minutes: `signoff run --only lock,design,bench,mutants,coverage` on `grs_top` and `--only lock,design,bench` on `grs_tile`, the tile flow through global placement with its checks and their failing cases, `signoff run --early` on both levels, the four-state check and the scan shift on the tile stitched at global placement, each with its failing case |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each, then every project check on the final layouts; about 4 to 5 hours on 15 cores, most of it in detailed routing |
| `make bench` | the top-level testbench alone, in Verilator (`tb/run_bench.sh`) |
| `make units` | the unit benches of the tile and top units |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views` | the tile's stages, in `build/grs_tile/`; `tile-grt-views` writes timing views from global routing, so that the top can start before the tile is routed |
| `make top-place top-cts top-grt top-route top-final` | the top's stages, in `build/grs_top/`, on the tile's final views (`TOP_TILE_DIR=build/grs_tile/grt_views` for the views from global routing) |
| `make xcheck`, `check-vt-tile`, `check-vt-top`, `check-utilization`, `check-channels`, `scan-sim-tile`, `scan-sim-top`, `ir-tiles`, `flat-timing` | the project's own checks of what `signoff` does not measure (see the integration notes, Project checks); `own-checks-bad`, `scan-sim-bad`, `ir-tiles-bad` and `flat-timing-bad` show each of them failing on a damaged input |

`build/` holds every generated file and is not committed. Each flow stage
saves a database and is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the function, pipeline, clocking, resets,
  floorplan, power grid and scan plan, with the seam queue's bounds.
- `doc/interface.rst`: every port and register, and what is seen where
  requests meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/implementation.rst`: port budgets, outline, pin plan and grid.
- `runs/`: the table of runs and a record of each run that decided something.
