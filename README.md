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

![Routed top](runs/grs_top_layout.png)

The routed top of run `signoff_05aa312` (drawn by `scripts/layout_picture.py`
from its GDS), 1,254.96 x 89.64 um: eight tiles in a row under the band of
the top's logic; M4 red, M5 green, M6 orange and the M7 straps blue. The
routed tile is drawn in the implementation notes.

## RTL freeze

The tile's RTL is frozen at commit 1ea7ffe: no file under `rtl/tile/` or
`rtl/common/` has changed since. At freeze the tile is 40,467 cells and
5,123.15 um2 after synthesis, and 5,569.4 um2 with its scan flops. At 54%
utilization that gives a core of 144.72 x 71.28 um (10,315.6 um2, 53.99%)
and a tile outline of 146.88 x 73.44 um. The top's RTL changed at commit
d7a7d3b (release 1.2): the link mask and the slave's order of a read
offered with a complete write.

## Targets and measured results

Figures come from run `signoff_05aa312` (record `runs/signoff_05aa312.rst`): the
stages and checks of `make signoff` on one build, release 1.2's top laid
out from its RTL on the tile of the frozen RTL. Both levels got SIGNOFF
PASS (tile 28 checks, top 29) and every project check passed.
`runs/signoff.csv` holds the figures that the run's `signoff --record`
wrote at both levels; the tile's equal those of the earlier whole runs
but for the new bench figure `bench_mask_events_checked`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 clusters per tile per cycle | 4 | `signoff_05aa312` (bench `+test=workload`, both levels) |
| Event latency | at most 16 cycles | 15 | `signoff_05aa312` |
| Track bus | exactly 2 cycles | 2 | `signoff_05aa312` |
| Core clock at SS | 1.0625 GHz, 0.63 V, 100 C | tile: +32.0 ps setup at SS, +6.1 ps hold at FF; top: +13.3 ps setup at SS, +6.4 ps hold at FF (mode shift; +8.9 ps in mode func), all extracted, with 20 ps of `clk`/`axi_clk` port skew in the uncertainty; flat: every group met in both modes, worst +22.9 ps setup at SS and +1.3 ps hold at FF | `signoff_05aa312` |
| Clock insertion | at most 600 ps from `clk` to any tile register at SS, derived from the trunk (specification, Clock tree) | 564.8 ps (`u_tile4`: pin at 384.5 ps plus 180.2 ps inside the tile) | `signoff_05aa312` |
| SLVT share | at most 32% per level | tile 2.53%, top 1.91% | `signoff_05aa312` |
| Tile utilization | 54% | 54.03% of the core for the frozen netlist; 58.57% routed, with the tree, repair and taps | `signoff_05aa312` |
| Channels | at most 10 um | 9.936 um | `signoff_05aa312` |
| Static IR drop | 3% at 1.25 x peak power per tile instance (tile share 0.6% at 1 x) | tile alone 0.45% (3.18 mV) at the workload's power; every tile instance at most 2.56% (17.92 mV, `u_tile3` VDD, top 12.52 plus tile 5.40) at 1.25 times, an estimate on placement parasitics | `signoff_05aa312` |
| Tile size | about 27,000 cells, ceiling 54,000 | 40,721 synthesized (AO221 and AO32 kept out), 44,420 routed | `signoff_05aa312` |
| Top size | about 14,000 cells, ceiling 28,000 | 5,362 synthesized, 24,119 routed (6,977 hold buffers after re-timing, 468 cells from the first hold pass and 4 from the second) | `signoff_05aa312` |
| Coverage | 90% of lines and branches | top 99.31% lines, 98.92% branches; tile 100% and 100% | `signoff_05aa312` |
| Mutants | 85% and 70% caught | top 29 of 30 (one proved equivalent), 18 of 20; tile 30 of 30, 18 of 20 | `signoff_05aa312` |
| DRC | none | tile: 0 router violations, 0 in the kit's deck; top: 0 router violations, 0 in the kit's deck (227 of 1,134 windows) | `signoff_05aa312` |
| Runtime | `make signoff` in at most 6 h, aim 5 h | not measured for release 1.2 in one invocation (stage times in the record); release 1.0 took 3 h 35 min in `link_mask_eco` and 5 h 8 min in `signoff_fb7340b` | `signoff_05aa312` |

## Status

Closed at this commit (figures of `signoff_05aa312` unless named):

- The specification, interface and review table, with the proof of the seam
  queue's bounds, and the clock insertion limit derived from the trunk
  (600 ps at SS, measured 564.8 ps).
- Full RTL of both levels: the tile's frozen at 1ea7ffe, the top's of
  release 1.2 with the link mask and the slave's order rule.
- The reference model and the self-checking testbench; `make test` runs
  `signoff run --only lock,design,bench,mutants,coverage` on the top and
  `--only lock,design,bench` on the tile. `+test=axi_order` (inside
  `+test=config` for sign-off's twelve runs) fails 15 checks on the
  slave of release 1.0.
- SDC for both levels and both modes, with periods from one variable,
  budgets through `at_mean_arrival`, and 20 ps of skew between `clk` and
  `axi_clk` in either direction added to the uncertainty of every path
  between them (integration notes, Clocks).
- Scan: 16 chains in the tile (382 or 383 flops each) and 16 at the top
  (147 or 148 of the top's flops each, then tiles 0 to 7), stitched by
  location and again in clock order once the trees are built;
  `scan-sim-tile` and `scan-sim-top` shift a pattern through every chain,
  and `scan-sim-top-bad` shows the top's order rule failing a chain that
  runs through tile 3 before tile 2.
- The top's hand-off models: per corner a late model for setup and an
  early one (`grs_top_*_min.lib`) for hold, with input checks measured
  with the derates and taken from flat timing where it is worse, for mode
  `func`; `make handoff-compare` holds them to flat timing at SS and FF
  (tables in the record) and `make handoff-compare-bad` shows it failing
  on the models as `write_timing_model` writes them.
- The project's own checks (`make xcheck`, `check-vt-*`,
  `check-utilization`, `check-channels`, `check-clock-insertion`,
  `scan-sim-*`, `ir-tiles`, `flat-timing` with its table of the tile's
  views against flat timing, `handoff-compare`), each seen to fail on a
  damaged input.
- `make handoff`, which writes every hand-off view of both levels (25),
  and the IR report of every tile instance.

Open, each with its figure:

- Release 1.2 was not built by one `make signoff` invocation: its stages,
  checks and sign-offs ran by make on one build in the order of
  `scripts/signoff_run.sh` (records `signoff_0b4df7a`, `signoff_05aa312`),
  so its runtime is not measured, and `signoff run --release` was not run
  on it.
- The clock sink ECO repairs on the routed database what the segment
  trees' sink clustering left (a register 153 um from its leaf);
  `flow/top/cts.tcl` itself is unchanged.
- The top's hold buffers: 6,977 after re-timing, against 5,362 cells of
  its own logic; in `signoff_f007a33` 89% of those were on paths from the
  chip's inputs into tile pins, where the port budgets launch at the
  early-derated mean register arrival and the tile's views hold for 78 to
  86 ps at FF. The cause is recorded; no fix was made.
- The tile's worst slew is 15.5 ps under its 320 ps limit at SS (4.8%),
  short of the 5% margin aimed at by 0.5 ps.
- The tile's views against flat timing: gaps over 10 ps remain, each of
  a recorded class (records `signoff_fb7340b`, `tile_views_flat`). The
  top's hold ECO keeps the output-hold margin with an early derate of
  0.85 on the tiles' outputs, and flat timing checks it.
- Counted from the mean clock arrival rather than from the reference
  register's derated arrival, `scan_out` of tile 7's chain 2 misses setup
  by 22.2 ps at SS in mode func, where nothing reads it (run
  `top_clock_insertion`).
- The IR report's power and drops rest on parasitics estimated from
  placement.
- At the top, sign-off's DRC deck ran on part of the die's windows only
  (227 of 1,134 windows), and at the tile on 36 of 120; the other windows were not
  checked.
- The hand-off models are exact at 4 fF and at the stated clock slews; at
  loads well above 4 fF the early arcs are optimistic by about 5% of the
  extra load delay, and the TT models were written but not compared with
  flat timing.
- Review row M9 (a transfer whose ready rose before the slave sees a core
  reset) is documented and not covered by a test.
- No check of the project is pending with the tool (no `tool:` row).

## Releases

A release is named by its commits: the design commit holds the sources,
flow and configuration that `make` builds, and the record commit adds only
the run's record, `runs/`, `doc/` and this file.

| Release | Design commit | Record commit | Run | Verdicts |
|---|---|---|---|---|
| 1.0 | fb7340b | e671e0f | `signoff_fb7340b` | `grs_tile` and `grs_top` SIGNOFF PASS; `--release` SIGNOFF PASS at both (28 and 29 checks, `record` 19 of 19 each) |
| 1.1 | 6d4f11e | a97013b | `signoff_6d4f11e` | the link mask as an ECO on release 1.0's top: `grs_top_link_mask` SIGNOFF PASS and `--release` PASS, flat timing failed by 0.1 ps; not completed, replaced by 1.2 |
| 1.2 | 05aa312 | this record | `signoff_05aa312` | `grs_tile` and `grs_top` SIGNOFF PASS (28 and 29 checks), every project check passed; `--release` not yet run |

Release 1.0 is the design and flow of commit fb7340b (tag v1.0). Its slave
lets a master that keeps a write offered hold a read back without bound: a
read offered with a complete write waits behind every later write. It also
answers a write to `0x0010` with SLVERR.

Release 1.1 added `LINK_MASK` as an ECO on release 1.0's routed top. Its
patches (`eco/link_mask_rtl.patch`, `eco/link_mask_tb.patch`), its stage
(`flow/link_mask.mk`, `flow/link_mask/`) and its sign-off configuration
(`signoff/grs_top_link_mask.toml`, `designs/grs_top_link_mask.json`) stay
in the tree outside the build and CI; they run at commit 6d4f11e (record
`runs/signoff_6d4f11e.rst`).

Release 1.2 takes the link mask into the RTL, mends the slave's order,
adds the port skew allowance and the hand-off models that hold to flat
timing, and lays the top out anew on the unchanged tile (integration
notes, Releases).

## Using the repository

The tools are the ones installed on the `chip` machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Nothing else is installed.

| Command | What it does |
|---|---|
| `make test` | the CI test, about 13 to 20 minutes (809 s from a clean clone of 0b4df7a beside a layout run): `signoff run --only lock,design,bench,mutants,coverage` on `grs_top`, `--only lock,design,bench` on `grs_tile`, the tile flow through global placement with its checks and their failing cases, `signoff run --early` on both levels, the four-state check and the scan shift on the tile stitched at global placement, each with its failing case |
| `make signoff` | both levels from the RTL to GDS, `signoff run --record` on each, then every project check and the hand-off views on the final layouts, with independent steps side by side (`scripts/signoff_run.sh`, which logs each step's wall time in `build/signoff_run/`); its whole runs so far (`signoff_f007a33`, `signoff_fdfbaa3`, `signoff_2a89544`) signed off the tile and failed at the top, and `signoff_cb67950` was stopped before its end; `signoff_2a89544` took 5 h 6 min; `SIGNOFF_RECORD=` holds a run to the committed figures instead of writing them |
| `make bench` | the top-level testbench alone, in Verilator (`tb/run_bench.sh`) |
| `make units` | the unit benches of the tile and top units |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views` | the tile's stages, in `build/grs_tile/` (`tile-route` includes the slew ECO and fill); `tile-grt-views` writes timing views from global routing, so that the top can start before the tile is routed |
| `make top-place top-cts top-grt top-retime top-route top-route-fix top-eco top-hold-eco top-final` | the top's stages, in `build/grs_top/`: placement, trees and global routing on the tile's views from global routing (`TOP_TILE_DIR`, by default `build/grs_tile/grt_views`), then re-timing, the detailed route, the route fix, the threshold-voltage ECO, the hold ECO with its incremental route in two passes (the second on the extraction of the first), and the clock sink ECO (register clock pins more than 100 um from their leaf moved to the nearest leaf of their segment), and the final stage on the tile's final views (`TOP_ECO_TILE_DIR`, by default `build/grs_tile`) |
| `make handoff`, `handoff-compare`, `handoff-compare-bad`, `views` | every hand-off view of both levels into `build/handoff/`; the top's models against flat timing at SS and FF, and the same comparison failing on underated models; the tile's LEF and Liberty with their head lines into `views/` |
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
