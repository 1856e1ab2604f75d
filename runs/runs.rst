Runs
====

One row per run that decided something. Slack is at SS for setup and at FF
for hold unless the row says otherwise; a dash is a figure that the run does
not give. Each record is in this folder under the name in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Outcome
   * - ``trial_synthesis``
     - 76f900e
     - synthesis, ``N`` = 12, 16, 20
     - -
     - -
     - -
     - -
     - -
     - 40,467 / 46,038 / 51,635 cells
     - ``N`` set to 12
   * - ``mutants_first``
     - 76f900e
     - signoff mutants, ``N`` = 16
     - -
     - -
     - -
     - -
     - -
     - -
     - 27/30 and 18/20 caught; two killable survivors got tests
   * - ``mutants_first`` (rerun)
     - 6b92a77
     - signoff mutants, ``N`` = 12
     - -
     - -
     - -
     - -
     - -
     - -
     - 29/30 and 18/20; the three left are equivalent
   * - ``tile_place``
     - 4fc7d62
     - tile detailed placement
     - +48.8
     - 0
     - +9.1 (shift, ideal clock)
     - -
     - -
     - 5,569 um2 cells, 10,316 um2 core
     - placed timing met; IR 0.99% against 0.6% open
   * - ``top_place_trial``
     - 4fc7d62
     - top placement, stand-in tile views
     - +10.4
     - 0
     - +18 (SS, ideal clock)
     - -
     - -
     - 1,327.97 x 93.42 um die
     - wrap seam and ``scan_out`` thin before the tree
   * - ``top_place``
     - 4fc7d62
     - top placement, placed tile's abstract
     - -22.9
     - -22.9
     - +16.9 (SS, ideal clock)
     - -
     - -
     - 14,313 top cells, taps aside
     - eastward wrap from tile 7 misses; ring stages to be placed at the thirds
   * - ``tile_cts``
     - 4fc7d62 (RTL)
     - tile clock tree and global route
     - +2.7
     - 0
     - +5.5 (FF)
     - 0
     - -
     - 45,137 cells, 2.5% SLVT
     - SLVT tree with ICGx2_SL gates; detailed route not finished
   * - ``top_cts``
     - d484a0a
     - top clock trunk and global route, on the tile's global-route views
     - +19.2
     - 0
     - +2.4 (FF)
     - 0
     - -
     - 20,054 top cells, 1.3% SLVT
     - trunk adopted: tile pins within 5 ps, top registers within 39 ps; resistance-aware layers
   * - ``tile_route``
     - d484a0a
     - tile detailed route, fill, final views
     - +15.6 (view)
     - 0
     - +2.8 (FF view)
     - -
     - 0
     - 45,137 cells, 60% of the core
     - routed clean in 3 h 20 min at 11 threads
   * - ``signoff_tile``
     - d484a0a
     - ``signoff run`` of the tile, every check
     - +15.4
     - 0
     - +1.5 (FF)
     - -
     - 0
     - 6,109 um2 cells, 17.4 mW, IR 0.31%
     - SIGNOFF FAIL: mutants, lvs (wells), electrical (slew); structure mended after
   * - ``own_checks``
     - d484a0a
     - project checks on the final layouts
     - -
     - -
     - -
     - -
     - -
     - tile SLVT 2.50%, utilization 53.99%
     - all pass but flat timing; top SLVT 1.27%, channels 9.936 um, IR 2.31% worst, scan shift on 32 chains
   * - ``top_route``
     - d484a0a
     - top detailed route (end iteration 3), final, GDS
     - -
     - -
     - -
     - -
     - 1,400
     - 356,307 um of wire
     - 1,374 violations at the edge rows against supply; cause to be tried
   * - ``flat_timing``
     - d484a0a
     - both final netlists and SPEF, both modes, SS and FF
     - -43.7
     - -90.3
     - -5.1 (FF func), -48.2 (SS shift)
     - -
     - -
     - -
     - FAIL: the tile-0 wrap path, scan links to tile 0, top hold
   * - ``signoff_top``
     - d484a0a
     - ``signoff run`` of the top, every check
     - -50.4
     - -50.4
     - -4.8 (FF)
     - -
     - 1,400 (router)
     - 20,054 top cells
     - SIGNOFF FAIL, 20 checks pass; fail ir (feed points off the die), drc (70,315 V6 markers in the grid's via stacks, 1,134 at the edge rows), levels; open equiv, rtl, electrical, slack, lvs, routing
   * - ``mutants_tile``
     - 0b13b59
     - ``signoff run --only lock,design,bench,mutants`` of the tile, twelve bench runs
     - -
     - -
     - -
     - -
     - -
     - -
     - 30 of 30 and 18 of 20 caught (was 20 and 11)
   * - ``tile_eco``
     - 9346723
     - tile fill without keep-outs; slew ECO by driver clones, stopped in detailed route
     - -
     - -
     - -
     - -
     - 837 after the ECO's first iteration
     - -
     - wells mended by fill; the ECO rerouted the whole tile and was stopped, slew stays open
   * - ``signoff_tile_fill``
     - 81200cf
     - ``signoff run`` of the tile, every check
     - +15.4
     - 0
     - +1.5 (FF)
     - -
     - 0
     - 45,137 cells, 6,108.9 um2
     - SIGNOFF OPEN, 25 checks pass; open electrical (5 pins 3.5 ps over the slew limit at FF)
   * - ``top_route_edge``
     - 9346723
     - top from synthesis to GDS, rows 1.08 um off the die edge, spaced grid cuts, repair margins
     - +19.0 (global route)
     - 0
     - +9.8 (global route)
     - 0
     - 1
     - 22,306 top cells
     - edge rows clean; 1 M3 spacing violation left after 12 iterations
   * - ``flat_timing_edge``
     - 9346723
     - both final netlists and SPEF, both modes, SS and FF
     - -53.1
     - -68.0
     - -6.4 (FF func), -4.5 (FF shift)
     - -
     - -
     - -
     - FAIL: scan_in into tile 0, the wrap from tile 0, top hold at FF
   * - ``signoff_top_edge``
     - 9346723
     - ``signoff run`` of the top, every check
     - -19.6
     - -32.7
     - -7.1 (FF), -5.2 (FF shift)
     - 0
     - 1 (router), 0 (deck)
     - 22,306 top cells, 2,595.7 um2
     - SIGNOFF OPEN, 25 checks pass; open routing, slack, electrical (7 slew pins at SS), levels
   * - ``tile_eco_vt``
     - cb9eb1d
     - tile slew ECO by threshold-voltage swap on the routed tile, fill, final stage, views
     - +15.4
     - 0
     - +1.5 (FF)
     - -
     - 0
     - 45,137 cells, 13 swapped
     - worst slew 323.5 to 318.4 ps at FF, no slack lost; no new routing
   * - ``signoff_tile_vt``
     - cb9eb1d
     - ``signoff run`` of the tile, every check
     - +15.4
     - 0
     - +1.5 (FF)
     - -
     - 0
     - 45,137 cells, 6,108.9 um2
     - SIGNOFF PASS, 26 checks pass
   * - ``top_eco``
     - c3d75f7
     - timing and slew ECO on the routed top with its extraction and the tile's final views; route again, fill
     - +12.0 (ECO's estimate)
     - 0
     - +5.0 (ECO's estimate)
     - -
     - 1
     - 22,422 top cells, 101 hold and 13 slew buffers added
     - the marker of ``top_route_edge`` kept; 767 violations after the route's first iteration
   * - ``signoff_top_eco``
     - c3d75f7
     - ``signoff run`` of the top, every check
     - +5.4
     - 0
     - +4.2 (FF), +4.1 (FF shift)
     - 0
     - 1 (router), 0 (deck)
     - 22,422 top cells, 2,606.7 um2
     - SIGNOFF FAIL on stale pending rows alone; slack, slew and levels pass, routing open (1 marker)
   * - ``top_route_fix``
     - c3d75f7
     - route fix on the ECO's marker, final stage and GDS
     - -
     - -
     - -
     - -
     - 0
     - 22,422 top cells
     - marker cleared; the router passed over every net again (59 minutes at 5 threads)
   * - ``signoff_top_fix``
     - c3d75f7
     - ``signoff run`` of the top, every check
     - +5.4
     - 0
     - +4.2 (FF), +4.2 (FF shift)
     - 0
     - 0 (router), 0 (deck, 227 of 1,134 windows)
     - 22,422 top cells, 2,606.7 um2
     - SIGNOFF PASS, 29 checks pass
   * - ``flat_timing_eco``
     - c3d75f7
     - both final netlists and SPEF, both modes, SS and FF
     - -22.8
     - -22.8
     - +2.6 (FF func), +1.9 (FF shift)
     - -
     - -
     - -
     - FAIL in func at SS alone: scan_in[15] into tile 0's first SI of chain 15, which the scalar view passes by 15.2 ps
   * - ``own_checks_eco``
     - c3d75f7
     - SLVT share, utilization, channels, scan shift of both levels, IR of every tile instance
     - -
     - -
     - -
     - -
     - -
     - -
     - all PASS; worst tile-instance drop 15.65 mV (2.24%)
   * - ``top_clock_insertion``
     - b663f7e
     - the signed-off top of ``signoff_top_fix``, clock tree stage by stage at SS and FF
     - -
     - -
     - -
     - -
     - -
     - -
     - latest tile register 566.2 ps at SS; the specification's limit derived as 600 ps; ``check-clock-insertion`` PASS
   * - ``tile_views_flat``
     - 402dc47
     - tile views against flat timing on the final databases of ``tile_eco_vt`` and ``top_route_fix``, func at SS and FF
     - -22.8 (flat, func SS)
     - -
     - +2.6 (flat, func FF)
     - -
     - -
     - -
     - table PASS, every port group timed; bounded views: 805 tile pins over 30 ps at SS on the existing top
   * - ``handoff_views``
     - c129f63
     - ``make handoff``, ``make views`` and ``make ir-tiles`` on the final databases of ``tile_eco_vt`` and ``top_route_fix``
     - -
     - -
     - -
     - -
     - -
     - -
     - 22 views written; worst tile-instance drop 15.65 mV (2.24%, ``u_tile3`` VDD)
   * - ``top_hold``
     - 3c0f06d
     - top tree and global route on the placement of ``top_route_edge``, re-stitched and balanced at FF
     - +26.1
     - 0.0
     - +7.1 (func and shift)
     - 0
     - -
     - 16,924 top cells
     - hold buffers 7,234 to 1,905 at the tree, 28 to 7 at global route
   * - ``tile_closure``
     - 3c0f06d
     - tile placement at density 0.60, tree with the chains in clock order, global route with 10 ps margins; iteration 0 of three detailed routes
     - +20.3 (estimate)
     - 0.0
     - +9.2 (estimate)
     - 0
     - 11,830 to 13,709 after iteration 0
     - 44,032 cells
     - hold buffers 3,500 to 2,381 after the tree; route runtime not cut; no full route
   * - ``top_retime``
     - 3c0f06d
     - top re-timed on the tile's final views with 60 ps pin limits, then one detailed route, stopped in iteration 7
     - +50.5 (estimate)
     - 0.0
     - +19.8 (estimate)
     - 0
     - 24 after iteration 6
     - 20,109 buffers
     - ``scan_in[15]`` +97.0 ps on estimates; 24 M3 markers beside supply via stacks remain
   * - ``flow_grt_check``
     - f20c2d2
     - both levels to global route by make in a clean clone, at the pinned thread counts
     - tile +20.3, top +44.5 (estimates)
     - 0.0
     - tile +9.2, top +11.6 (estimates)
     - 0
     - -
     - tile 44,032 cells, top 21,413 cells
     - tile 2,381 and top 5,519 hold buffers after the trees; tile in 1,277 s, top 2,904 s from the start
   * - ``tile_grid``
     - fd7ef54 (trials), f007a33
     - iteration 0 of the tile's detailed route on three grids; part of iteration 0 of the top's on three stack forms
     - -
     - -
     - -
     - -
     - tile 12,735 (base) and 11,441 (M5 pitch 5.4 um); top 30% fewer at each tenth read with one on-track cut a stack
     - AO221 and AO32 carried 2.1 and 0.95 markers a cell
     - M5 pitch 5.4 um (drop estimate 0.61% to 0.94%), AO221 and AO32 kept out, one on-track cut in the top's stacks
   * - ``signoff_f007a33``
     - f007a33 (sign-off steps at 159f248)
     - whole ``make signoff`` from a clean clone; tile signed off; top routed clean, its sign-off failed (equiv, gatesim, hold -24.5 ps at FF, slew) and was killed for want of memory
     - tile +32.0 (sign-off)
     - 0.0
     - tile +6.1 (sign-off)
     - 0
     - tile 0 router violations, deck clean
     - tile 44,420 cells, 58.9% of the core
     - tile SIGNOFF PASS (26 checks, drop 0.45%); top broken by a reconnection (equiv), run stopped at 4 h 55 min
   * - ``signoff_fdfbaa3``
     - fdfbaa3
     - whole ``make signoff`` from a clean clone in 1 h 46 min; tile signed off; the top's sign-off failed as in ``signoff_f007a33`` and was killed for want of memory; flat timing failed hold at FF
     - tile setup met (sign-off); flat setup met at SS
     - 0.0
     - top -24.5 (sign-off, FF); flat -23.8
     - -
     - -
     - -
     - cause of the top's broken read mux found (chain exit pin on a shared buffer), fixed in ff69a78
   * - ``top_hold_eco``
     - cb67950 (working checkout; top re-timed on the committed tile views)
     - both levels to GDS; the top's slew repair after re-timing and its hold ECO with an incremental route; 28 of sign-off's checks at the top before the session stopped it in ``drc``
     - top +5.0 (sign-off)
     - 0.0
     - top +9.4 (sign-off, FF); flat +3.2
     - 0
     - 0 router violations after the ECO's route
     - top +170 cells in the hold ECO
     - equiv, gatesim, electrical, slack and flat timing pass; mutants, drc, levels, goals, faults and record not reached
   * - ``signoff_cb67950``
     - cb67950
     - whole ``make signoff`` from a clean clone, stopped with the session in the top's layout
     - -
     - -
     - -
     - -
     - -
     - -
     - see its record: the steps it reached and their times
   * - ``signoff_2a89544``
     - 2a89544
     - whole ``make signoff`` from a clean clone, 5 h 6 min, every step
     - tile +32.0, top +5.0, flat +15.0
     - 0.0
     - tile +6.1, top +9.4, flat +3.2
     - 0
     - tile 0; top 0 router violations, 356 deck markers of M5.AUX.3
     - tile 44,420 cells, top 23,282
     - tile SIGNOFF PASS (and ``--release`` PASS); top SIGNOFF FAIL on ``drc`` alone; every project check passes; top grid stacks changed after it
   * - ``signoff_0391ddc``
     - 0391ddc
     - whole ``make signoff`` from a clean clone, 4 h 48 min, every step
     - tile +32.0, top +15.9, flat +28.4
     - 0.0
     - tile +6.1, top -0.3 (2 endpoints), flat +0.3
     - 0.0003
     - tile 0; top 0 router violations, 0 deck markers
     - tile 44,420 cells, top 23,327
     - tile SIGNOFF PASS (and ``--release`` PASS); top SIGNOFF FAIL on ``slack`` alone (hold at FF, axi_clk into clk, after the hold ECO's route moved axi_clk 10.5 ps earlier); every project check passes
   * - ``top_hold_eco2``
     - fb7340b
     - second hold ECO pass on ``signoff_0391ddc``'s build, 4 threads, sign-off ``slack`` and ``electrical``
     - top +16.1
     - 0.0
     - top +9.1 (shift), +10.7 (func)
     - -
     - 0 router violations
     - top 23,389 cells (62 added)
     - sign-off ``slack`` and ``electrical`` PASS; the second pass is in the whole run ``signoff_fb7340b``
   * - ``signoff_fb7340b``
     - fb7340b
     - whole ``make signoff`` from a clean clone, 5 h 8 min, every step
     - tile +32.0, top +16.1, flat +28.4
     - 0.0
     - tile +6.1, top +9.1, flat +1.3
     - 0.0003
     - tile 0; top 0 router violations, 0 deck markers
     - tile 44,420 cells, top 23,389
     - SIGNOFF PASS at both levels, and ``--release`` PASS at both levels (release 1.0); every project check passes
   * - ``mutants_link_mask``
     - ef98371
     - release 1.1 function checks on the patched sources
     - -
     - -
     - -
     - -
     - -
     - -
     - bench 17 of 17, coverage 99.30/98.90, mutants 29 of 30 and 18 of 20, three survivors equivalent
   * - ``link_mask_eco``
     - 580dc94
     - release 1.1's ECO on a clean rebuild of e671e0f (which gave SIGNOFF PASS at both levels again), sign-off of ``grs_top_link_mask``
     - top +10.3
     - 0.0
     - top +8.0 (shift), +10.5 (func)
     - -
     - 0 router violations, 0 deck markers
     - 982 cells added, 0 removed, resized or moved
     - SIGNOFF FAIL on ``electrical`` alone (3 gate inputs at up to 406 ps of slew against 320 ps), listed in ``signoff/pending``; project checks on the ECO's top pass

   * - ``link_mask_eco`` (run C)
     - 6d4f11e
     - the repeater stage on run B's build, then sign-off of ``grs_top_link_mask`` (``-j 4``)
     - top +10.6
     - 0.0
     - top +8.0 (shift), +10.6 (func)
     - -
     - 0 router violations, 0 deck markers
     - 994 cells added, 0 removed, resized or moved
     - SIGNOFF PASS (30 checks)
   * - ``signoff_6d4f11e``
     - 6d4f11e
     - whole ``make signoff`` of release 1.0 and the link mask ECO from a clean clone, 3 h 55 min
     - tile +32.0, top +16.1, ECO +10.6
     - 0.0
     - tile +6.1, top +9.1, ECO +8.0 (shift)
     - -
     - 0 router violations, 0 deck markers at each
     - ECO: 994 cells added, 0 removed, resized or moved; 1,655 nets rerouted
     - SIGNOFF PASS at all three, ``--release`` PASS on ``grs_top_link_mask``; flat timing on the ECO's top FAIL (hold -0.1 ps, 2 SE pins, shift FF)
   * - ``top_channels``
     - d7a7d3b
     - release 1.2's top: placement, trees and global route; re-timing stopped
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``GRT-0183`` on a link mask net over a tile; nets between the band and the south strip sent down the channels
   * - ``signoff_0b4df7a``
     - 0b4df7a
     - both levels to GDS on one build, sign-off and every project check
     - tile +32.0, top +12.5
     - 0.0
     - tile +6.1, top +8.3 (shift), +10.1 (func)
     - 0
     - 0 router violations, 0 deck markers at each
     - top 24,119 cells
     - tile SIGNOFF PASS; top SIGNOFF FAIL on ``clocks`` alone (one register clock pin at 158.8 ps of slew at TT, 153 um from its leaf); every project check passed
   * - ``signoff_05aa312``
     - 05aa312
     - clock sink ECO on ``signoff_0b4df7a``'s top, final, every project check and the top's sign-off
     - tile +32.0, top +13.3
     - 0.0
     - tile +6.1, top +6.4 (shift), +8.9 (func)
     - -
     - 0 router violations, 0 deck markers at each
     - top 24,119 cells; 2 clock pins moved, 4 nets rerouted
     - SIGNOFF PASS at both levels (tile 28, top 29 checks); every project check passed
   * - ``handoff_models``
     - 05aa312
     - the hand-off and the top's models against flat timing
     - -
     - -
     - -
     - -
     - -
     - -
     - models within 0.5 ps of flat or pessimistic at SS and FF; the raw models fail by up to 53.4 ps
