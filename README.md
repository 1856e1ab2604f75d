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

The routed top of the whole run `signoff_fb7340b` (drawn by
`scripts/layout_picture.py` from its GDS), 1,254.96 x 89.64 um: eight
tiles in a row under the band of the top's logic; M4 red, M5 green, M6
orange and the M7 straps blue. The routed tile is drawn in the
implementation notes.

## RTL freeze

The RTL is frozen at commit 1ea7ffe: no file under `rtl/` has changed since.
At freeze the tile is 40,467 cells and 5,123.15 um2 after synthesis, and
5,569.4 um2 with its scan flops. At 54% utilization that gives a core of
144.72 x 71.28 um (10,315.6 um2, 53.99%) and a tile outline of
146.88 x 73.44 um.

## Targets and measured results

Figures come from the whole `make signoff` run `signoff_fb7340b` (commit
fb7340b, a clean clone with an empty `build/`, 5 h 8 min, record
`runs/signoff_fb7340b.rst`), all with the RTL of the freeze. In that run
both levels got SIGNOFF PASS (tile 27 checks, top 28) and every project
check passed. `runs/signoff.csv` holds the figures that this run's
`signoff --record` wrote at both levels; the tile's equal those of the
earlier whole runs `signoff_0391ddc`, `signoff_2a89544`, `signoff_f007a33`
and `signoff_fdfbaa3`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 clusters per tile per cycle | 4 | `signoff_fb7340b` (bench `+test=workload`, both levels) |
| Event latency | at most 16 cycles | 15 | `signoff_fb7340b` |
| Track bus | exactly 2 cycles | 2 | `signoff_fb7340b` |
| Core clock at SS | 1.0625 GHz, 0.63 V, 100 C | tile: +32.0 ps setup at SS, +6.1 ps hold at FF; top: +16.1 ps setup at SS, +9.1 ps hold at FF (mode shift; +10.7 ps in mode func), all extracted; flat: every group met in both modes, worst +28.4 ps setup at SS and +1.3 ps hold at FF | `signoff_fb7340b` |
| Clock insertion | at most 600 ps from `clk` to any tile register at SS, derived from the trunk (specification, Clock tree; 300 ps before) | 557.6 ps (`u_tile2`: pin at 377.3 ps plus 180.2 ps inside the tile) | `signoff_fb7340b` |
| SLVT share | at most 32% per level | tile 2.53%, top 1.76% | `signoff_fb7340b` |
| Tile utilization | 54% | 54.03% of the core for the frozen netlist; 58.9% routed, with the tree, repair and taps | `signoff_fb7340b` |
| Channels | at most 10 um | 9.936 um | `signoff_fb7340b` |
| Static IR drop | 3% at 1.25 x peak power per tile instance (tile share 0.6% at 1 x) | tile alone 0.45% (3.18 mV) at the workload's power; every tile instance at most 2.56% (17.92 mV, `u_tile3` VDD, top 12.52 plus tile 5.40) at 1.25 times, an estimate on placement parasitics; the top's own grid 0.96% | `signoff_fb7340b` |
| Tile size | about 27,000 cells, ceiling 54,000 | 40,721 synthesized (AO221 and AO32 kept out), 44,420 routed | `signoff_fb7340b` |
| Top size | about 14,000 cells, ceiling 28,000 | 5,024 synthesized, 23,389 routed (6,980 hold buffers after re-timing, 208 cells from the first hold pass and 62 from the second) | `signoff_fb7340b` |
| Coverage | 90% of lines and branches | top 99.28% lines, 98.84% branches; tile 100% and 100% | `signoff_fb7340b` |
| Mutants | 85% and 70% caught | top 29 of 30 (one proved equivalent), 18 of 20; tile 30 of 30, 18 of 20 | `signoff_fb7340b` |
| DRC | none | tile: 0 router violations, 0 in the kit's deck (36 of 120 windows); top: 0 router violations, 0 in the kit's deck (227 of 1,134 windows) | `signoff_fb7340b` |
| Runtime | `make signoff` in at most 6 h, aim 5 h | 5 h 8 min (tile's detailed route 1 h 31 min, the top's two hold passes 53 min) | `signoff_fb7340b` |

## Status

Closed at this commit (figures of `signoff_fb7340b` unless named; release
1.1's are under Releases):

- The specification, interface and review table, with the proof of the seam
  queue's bounds, and the clock insertion limit derived from the trunk
  (600 ps at SS, measured 557.6 ps).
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
- One whole `make signoff` from a clean clone of fb7340b, 5 h 8 min:
  SIGNOFF PASS at `grs_tile` (27 checks) and at `grs_top` (28 checks),
  and every project check passed. The tile's `signoff run --release` on
  the same build passed (28 checks, `record` 19 of 19); its LEF and
  Liberty views under `views/` equal that run's (`rebuilt`).
- The project's own checks (`make xcheck`, `check-vt-*`,
  `check-utilization`, `check-channels`, `check-clock-insertion`,
  `scan-sim-*`, `ir-tiles`, `flat-timing` with its table of the tile's
  views against flat timing), each seen to fail on a damaged input.
- `make handoff`, which writes every hand-off view of both levels (22),
  and the IR report of every tile instance.
- The fixes that the earlier whole runs called for: the chain's exit pin
  (ff69a78), slew repair after the re-timing's legalization and the hold
  ECO on the extraction (cb67950), the top's M2-to-M7 stacks without M6
  pads on their tracks (5ed5823, which removed the 356 M5.AUX.3 markers of
  `signoff_2a89544`), and the hold ECO's second pass on the extraction of
  its first (fb7340b: in `signoff_0391ddc` the first pass's route moved
  `axi_clk` 10.5 ps earlier at FF and hold missed by 0.32 ps; record
  `top_hold_eco2`).

Open, each with its figure:

- The top's hold buffers: 5,092 before re-timing and 6,980 after it,
  against 5,024 cells of its own logic; in `signoff_f007a33` 89% of those
  after the tree were on paths from the chip's inputs into tile pins, where the port
  budgets launch at the early-derated mean register arrival and the
  tile's views hold for 78 to 86 ps at FF (record `signoff_f007a33`). The
  cause is recorded; no fix was made.
- Margins against the aims (1% of the period in setup, 3 ps in hold, 5%
  in slew): met at the top (+16.1 ps, +9.1 ps, 5.0%); at the tile setup
  +32.0 ps and hold +6.1 ps are met, and the worst slew is 15.5 ps under
  its 320 ps limit (4.8%), short of the 5% aim by 0.5 ps.
- Runtime: 5 h 8 min, 8 minutes over the five hours aimed at (inside the
  six asked). The tile's detailed route took 1 h 31 min here and 1 h 53
  min in `signoff_0391ddc` with the same markers after every pass; one
  of its passes runs 13 minutes at about 1.5 busy threads for 8 markers,
  not examined. The top's second hold pass costs 25 minutes, nearly all
  of it the router's first pass over the whole die for 120 nets.
- The tile's views against flat timing: gaps over 10 ps remain, each of
  a recorded class: output hold (-11.0 to -24.1 ps, a view's
  clock-to-output arc is one late table), cal and trk_in inputs (11.2 ps
  at SS and 8.0 ps at FF of port-budget reference, which the flat session
  takes over the tiles' registers too, plus at most 3.0 ps), scan and cfg
  setup (pins driven above the views' slew range) (records
  `signoff_fb7340b`, `tile_views_flat`). The top's hold ECO keeps the
  output-hold margin with an early derate of 0.85 on the tiles' outputs,
  and flat timing checks it (+1.3 ps at FF, mode shift).
- After the top's re-timing, 11 tile inputs of the seam links read up to
  5.1 ps over the views' 30 ps slew limit at SS on global-route wires;
  after the route none is over.
- Counted from the mean clock arrival rather than from the reference
  register's derated arrival, `scan_out` of tile 7's chain 2 misses setup by
  22.2 ps at SS in mode func, where nothing reads it (16.2 ps in sign-off;
  run `top_clock_insertion`).
- The IR report's power and drops rest on parasitics estimated from
  placement.
- At the top, sign-off's DRC deck ran on 227 of the die's 1,134 windows,
  and at the tile on 36 of 120; the other windows were not checked.
- No check of the project is pending with the tool (no `tool:` row).
- Release 1.1 (whole run `signoff_6d4f11e`, 3 h 55 min): SIGNOFF PASS at
  `grs_tile`, `grs_top` and `grs_top_link_mask`, and `--release` on
  `grs_top_link_mask` passed on its build; every project check on both
  tops passed except flat timing on the ECO's top, which misses hold by
  0.1 ps at two SE pins in mode shift at FF (sign-off reads +8.0 ps on the
  same path). So release 1.1 is not yet complete. One repair was tried
  on run C's build and not committed: a `BUFx2` in front of the 8 SE pins
  of that `scan_en` branch under 15 ps in the repeater stage's session;
  the branch's other pins then arrived 0.9 ps earlier and one missed by
  0.1 ps in flat timing. Next: delay the whole branch ahead of its driver.
- The ECO leaves 126 cells of release 1.0's cone of the 34 changed
  registers in place without loads, since the frozen placement keeps
  every start cell.
- Review row M9 (a transfer whose ready rose before the slave sees a core
  reset) is documented and not covered by a test.

## Releases

A release is named by its commits: the design commit holds the sources,
flow and configuration that `make` builds, and the record commit adds only
the run's record, `runs/`, `doc/` and this file.

| Release | Design commit | Record commit | Whole run | Verdicts |
|---|---|---|---|---|
| 1.0 | fb7340b | e671e0f | `signoff_fb7340b` | `grs_tile` and `grs_top` SIGNOFF PASS; `--release` SIGNOFF PASS at both (28 and 29 checks, `record` 19 of 19 each) |
| 1.1 | 6d4f11e (run), not final | this record | `signoff_6d4f11e` | `grs_tile`, `grs_top`, `grs_top_link_mask` SIGNOFF PASS; `--release` SIGNOFF PASS on `grs_top_link_mask` (30 checks, `record` 20 of 20); flat timing on the ECO's top fails by 0.1 ps, so 1.1 is not complete |

Release 1.0 is the design and flow of commit fb7340b. On the build of its
whole run, `signoff run signoff/grs_tile.toml --release -j 4` and
`signoff run signoff/grs_top.toml --release -j 6` gave SIGNOFF PASS.
Nothing is pending in `signoff/pending`. The items under Open above stay
open in the release, each with its figure. Release 1.1 keeps release 1.0's
`rtl/`, `tb/`, `sdc/`, flow scripts of both levels and their sign-off
configurations, so `make` still rebuilds release 1.0's databases exactly.

### Release 1.1

Release 1.1 adds the calorimeter link mask, register `LINK_MASK` at
`0x0010` (specification and interface description, Link mask), as an ECO
on release 1.0's routed top:

- `eco/link_mask_rtl.patch` and `eco/link_mask_tb.patch`, which
  `make link-mask-src` applies to a copy of the sources in
  `build/link_mask/src/`;
- the ECO stage, `make link-mask-final` (`flow/link_mask.mk`,
  `flow/link_mask/`): synthesis of the patched RTL with the top's own
  script and settings, a proof against release 1.0's netlist that finds
  the changed registers, the copy of their cones into release 1.0's final
  top database, placement near the loads with every start cell locked,
  leaves of the existing trees, the scan chains, repair of the new nets,
  an incremental route, extraction, a hold pass, fill and the GDS;
- `signoff/grs_top_link_mask.toml`, with the same locked limits, a
  `[frozen]` table whose start is release 1.0's final top, and its own
  goals.

Release 1.1 is not complete. The whole run `signoff_6d4f11e` (record
`runs/signoff_6d4f11e.rst`) built release 1.0 and the ECO from a clean
clone of 6d4f11e in 3 h 55 min:

- SIGNOFF PASS at `grs_tile` (27 checks), `grs_top` (28) and
  `grs_top_link_mask` (29); `runs/signoff.csv` unchanged for the tile and
  the top. `frozen`: pins, pin order, outline, placement and clock tree
  kept; 994 cells added, none removed, resized or moved; 1,655 nets
  rerouted. Slack: setup +10.6 ps at SS, hold +8.0 ps at FF (release 1.0
  +16.1 and +9.1 ps).
- `signoff run signoff/grs_top_link_mask.toml --release` on that build:
  SIGNOFF PASS, 30 checks, `record` 20 of 20.
- Project checks on the ECO's top: VT share, channels, clock insertion
  (559.0 ps), four-state check, scan shift (16 chains of 3,199 to 3,224
  flops), ir-tiles (worst 17.92 mV) and hand-off passed; flat timing
  failed: hold -0.1 ps at two SE pins in mode shift at FF.
- Release 1.1 function checks (`make function-link-mask`): bench 17 of
  17, coverage 99.30% and 98.90%, mutants 29 of 30 and 18 of 20 (record
  `runs/mutants_link_mask.rst`). The workload's figures equal release
  1.0's.

The electrical miss of the first runs (three gates at up to 406 ps of
slew) was closed by the repeater stage (`make link-mask-slew`, record
`runs/link_mask_eco.rst`, run C).

## Using the repository

The tools are the ones installed on the `chip` machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Nothing else is installed.

| Command | What it does |
|---|---|
| `make test` | the CI test, about 13 to 20 minutes (756 s in CI on a clean checkout of 2a89544, 1,161 s beside another run; release 1.1's function checks add about 8 minutes beside the second half): `signoff run --only lock,design,bench,mutants,coverage` on `grs_top` and on `grs_top_link_mask` (release 1.1), `--only lock,design,bench` on `grs_tile`, the tile flow through global placement with its checks and their failing cases, `signoff run --early` on both levels, the four-state check and the scan shift on the tile stitched at global placement, each with its failing case |
| `make signoff` | both levels from the RTL to GDS, `signoff run --record` on each, then every project check and the hand-off views on the final layouts, with independent steps side by side (`scripts/signoff_run.sh`, which logs each step's wall time in `build/signoff_run/`); its whole runs so far (`signoff_f007a33`, `signoff_fdfbaa3`, `signoff_2a89544`) signed off the tile and failed at the top, and `signoff_cb67950` was stopped before its end; `signoff_2a89544` took 5 h 6 min; `SIGNOFF_RECORD=` holds a run to the committed figures instead of writing them |
| `make bench` | the top-level testbench alone, in Verilator (`tb/run_bench.sh`) |
| `make units` | the unit benches of the tile and top units |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-views` | the tile's stages, in `build/grs_tile/` (`tile-route` includes the slew ECO and fill); `tile-grt-views` writes timing views from global routing, so that the top can start before the tile is routed |
| `make top-place top-cts top-grt top-retime top-route top-route-fix top-eco top-hold-eco top-final` | the top's stages, in `build/grs_top/`: placement, trees and global routing on the tile's views from global routing (`TOP_TILE_DIR`, by default `build/grs_tile/grt_views`), then re-timing, the detailed route, the route fix, the threshold-voltage ECO, the hold ECO with its incremental route in two passes (the second on the extraction of the first), and the final stage on the tile's final views (`TOP_ECO_TILE_DIR`, by default `build/grs_tile`) |
| `make link-mask-src`, `link-mask-synth`, `link-mask-cone`, `link-mask-place`, `link-mask-route`, `link-mask-hold`, `link-mask-slew`, `link-mask-final` | release 1.1's ECO, in `build/link_mask/`: the patched copy of the sources, its synthesis, the changed registers and their cones, the insertion with placement, clock leaves, scan and repair on global-route estimates, the detailed route and fill, the hold pass on the extraction, repeaters on the new nets whose routed wires run long, judged on the hold pass's extraction, and the final database, netlist, parasitics and GDS |
| `make function-link-mask`, `signoff-link-mask`, `link-mask-flat-timing`, `link-mask-own-checks`, `link-mask-scan-sim`, `link-mask-ir-tiles`, `link-mask-handoff` | release 1.1's function checks (in `make test`), its sign-off, and the project checks and hand-off views on the ECO's top |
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
