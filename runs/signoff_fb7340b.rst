Whole run of make signoff from commit fb7340b
==============================================

Run ``signoff_fb7340b``: ``make signoff`` (``scripts/signoff_run.sh``) in a
clean clone of commit fb7340b, with ``build/`` a link to an empty folder
under ``/var/cache`` and an empty HOME, started at 12:41:11 UTC on
2026-12-23, at the thread counts that the make files pin. For its first
55 minutes the trial ``top_hold_eco2`` (4 threads) and then the four
sessions of the reference measurement below (2 threads each, 17 minutes)
shared the machine with it; from 15:19 UTC the tile's release run
(``--release -j 4``, low priority, its own ``--out``) shared it with the
top's layout, and from 17:08 the top's release run (``--release -j 6``,
low priority) shared it with the top's sign-off. Step lines come from
``build/signoff_run/steps.txt``, figures from the step logs and from
``build/signoff/NAME/report.json``.

Commit fb7340b differs from 0391ddc, the commit of the previous whole
run, only in the top's hold ECO, which now runs twice: the first pass's
database is extracted in a session of its own (``5_5_extract``) and the
ECO runs again on it (``5_6_hold``) (record ``top_hold_eco2``).

Steps
-----

.. code-block:: text

   signoff_run: commit fb7340b, started 2026-12-23 12:41:11 UTC
   signoff_run: top-synth passed, 8 s (from 0 s)
   signoff_run: tile-grt passed, 828 s (from 0 s)
   signoff_run: top-grt passed, 1659 s (from 828 s)
   signoff_run: tile-layout passed, 6127 s (from 828 s)
   signoff_run: signoff-tile passed, 2319 s (from 6956 s)
   signoff_run: top-layout passed, 7804 s (from 6956 s)
   signoff_run: own-checks passed, 163 s (from 14760 s)
   signoff_run: handoff passed, 344 s (from 14760 s)
   signoff_run: ir-tiles passed, 870 s (from 14760 s)
   signoff_run: flat-timing passed, 946 s (from 14760 s)
   signoff_run: scan-sim passed, 1046 s (from 14760 s)
   signoff_run: signoff-top passed, 2665 s (from 15806 s)
   signoff_run: finished after 18471 s
   signoff_run: every step passed

The whole run took 5 h 8 min (18,471 s), inside the six hours asked and
8 minutes over the five aimed at. Both levels got SIGNOFF PASS and every
project check passed.

Tile
----

Stage end times, seconds from the start of the run (log times):

.. code-block:: text

   1_synth 52   2_1_scan 63   2_2_floorplan 72   2_3_pdn 111   2_4_pins 121
   3_1_global_place 234   3_2_place 275   4_cts 419   5_1_grt 719
   grt_views_slow 774   grt_views_fast 828
   5_2_droute 6512 (5,489 s)   5_3_extract 6544   5_3_eco 6607   5_route 6612
   6_final 6658   6_final_gds 6669
   views_slow 6741   views_typical 6801   views_fast 6865

Detailed route at 12 threads, markers after each pass and its elapsed time:

.. code-block:: text

   iteration 0   11,096   18:58
   iteration 1    1,562   24:28
   iteration 2      973   15:16
   iteration 3       81    8:40
   then               8   13:01,  5  1:40,  5  1:06,  0  8:03
   whole route  1:31:29, 12:49:41 of CPU, peak 16.9 GB

The markers after every pass equal those of ``signoff_0391ddc``; the route
took 21 minutes less there (1:52:45), with the trial beside its first hour
here and nothing beside it there. The cause of the difference in time was
not examined.

The tile's sign-off (``signoff run signoff/grs_tile.toml -j 4 --record``,
2,319 s beside the top's re-timing and detailed route):

.. code-block:: text

   PASS  slack        30 of 30 items passed   setup/func/SS 0.032006 ns, hold/func/FF 0.006058 ns
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed     the deck ran on 36 of the die's 120 windows
   PASS  coverage, mutants, rebuilt, goals and the rest
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

The 17 figures equal those of ``signoff_0391ddc``, ``signoff_2a89544``,
``signoff_f007a33`` and ``signoff_fdfbaa3``. The tile's release run on the
same build (``signoff run signoff/grs_tile.toml --release -j 4 --out
build/release_tile``): ``SIGNOFF PASS grs_tile: 28 passed; not applicable:
lock, frozen, macros, antenna, levels, faults``, ``record`` 19 of 19 items
passed.

Top
---

Stage end times, seconds from the start of the run (log times), and the
stage times of the layout step:

.. code-block:: text

   1_synth 8   2_1_floorplan 830   2_2_pins 832   2_3_pdn 832   3_place 992
   4_cts 1737   5_1_grt 2485
   5_2_retime 8589 (1,634 s)   5_3_droute 11334 (2,746 s)   5_3_route_fix 11339
   5_4_extract 11375   5_4_eco 11484   5_5_hold 13170 (1,693 s)
   5_5_extract 13199 (22 s)   5_6_hold 14681 (1,491 s)
   6_final 14723   6_final_gds 14754

.. code-block:: text

   cts slow: setup WNS 28.0 ps, hold WNS 36.0 ps;  fast: hold WNS 10.9 ps
   global_route slow: setup WNS 1.3 ps; repaired slow: setup 26.8 ps, hold 38.6 ps; fast: hold 11.9 ps
   retime slow: setup WNS 49.1 ps, hold WNS 48.3 ps; fast: hold WNS 18.8 ps
   retime: 18113 buffers, 6980 of them hold buffers; worst slew slack -5.1 ps (11 tile inputs)
   detailed route: 7,282 / 1,370 / 503 / 38 / 4 / 4 / 0 markers after each pass
   eco: 30 cells changed flavour, none changed footprint; setup WNS 15.9 ps at SS
   hold_eco_before: tile_to_top 121, top 46 endpoints below 10.0 ps at FF, worst -9.8 ps
   hold_eco: 208 cells added, 0 resized, 404 nets to route again
   hold_eco: detailed route 751 / 76 / 60 / 0 markers
   hold_eco2_before: tile_to_top 7 (worst 7.2 ps), top 44 (worst -0.3 ps) endpoints below 10.0 ps at FF
   hold_eco2: 62 cells added, 0 resized, 120 nets to route again
   hold_eco2: detailed route 144 / 32 / 32 / 0 markers, 0 violations after detailed routing

Every line up to the first hold pass equals ``signoff_0391ddc``'s, and
the second pass's lines and sign-off's figures equal those of the trial
``top_hold_eco2``, which ran it at 4 threads on ``signoff_0391ddc``'s
build. The second pass costs 1,513 s, nearly all of it the detailed
route's first pass over the whole die for 120 nets.

The top's sign-off (``signoff run signoff/grs_top.toml -j 12 --record``,
2,665 s; beside it from its fourth minute the top's release run):

.. code-block:: text

   PASS  slack        30 of 30 items passed
         pass setup/func/SS   0.016119 ns, scan_in[8] to u_tile0/scan_in[8]
         pass hold/func/FF    0.010709 ns, request_wdata[14]_reg/QN to u_cfg_fanout.issue_wdata[14]_reg/D
         pass hold/shift/FF   0.009081 ns, scan_en to u_cfg_fanout.issue_write_reg/SE
   PASS  electrical   13 of 13 items passed   slew 0.02849 ns at SS on u_tile7/seam_w_in_valid (at most 0.03)
   PASS  ir           2 of 2 items passed     VDD 0.95843 %, VSS 0.91057 % (at most 1.8)
   PASS  drc          3 of 3 items passed     the deck ran on 227 of the die's 1134 windows
   PASS  coverage     lines 99.281 % (552 of 556), branches 98.844 % (171 of 173)
   PASS  mutants      29 of 30 caught (1 proved equivalent), 18 of 20 in control logic
   PASS  equiv, gatesim, bench, routing, lvs, levels, goals, and the rest
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's release run on the same build (``signoff run
signoff/grs_top.toml --release -j 6 --out build/release_top``, low
priority, about 1 h 56 min, beside the top's sign-off and then alone):
``SIGNOFF PASS grs_top: 29 passed; not applicable: lock, frozen, antenna,
rebuilt, faults``, ``record`` 19 of 19 items passed.

The top has 23,389 cells (5,024 from synthesis), 2,680.5 um2 of cells and
349,705 um of wire, 0 router violations. Margins against the aims: setup
+16.1 ps at SS (1% of the period, 9.4 ps, met), hold +9.1 ps at FF (aim
3 ps, met), slew 1.5 ps under the 30 ps limit of a tile input (5.0%, met).

Project checks
--------------

.. code-block:: text

   vt: SLVT 1125 of 44420 cells, 2.53%, limit 32% (tile)             PASS
   vt: SLVT 412 of 23389 cells, 1.76%, limit 32% (top)               PASS
   utilization: frozen netlist over the core 54.03%, target 54% +- 1  PASS
   channels: 9.936 um between every pair of tiles                     PASS
   clock_insertion: latest tile register at 557.6 ps (u_tile2) against 600.0 ps at SS   PASS
   check-clock-insertion-bad: failed as expected
   xcheck: 2 runs, 0 failed                                           PASS
   scan_shift (tile, top): 0 of 16 chains mismatch                    PASS, PASS
   scan-sim-top-bad: failed as expected on 'chain 0: runs through'
   ir-tiles: worst 17.92 mV (2.56% of 0.70 V) at u_tile3 VDD, limit 21.00 mV   PASS
   handoff: 22 views written                                          PASS

IR report of every tile instance (``build/handoff/ir_tiles.rpt``), the
worst instance and the best: ``u_tile3`` VDD 17.92 mV (12.52 mV at the
top, 5.40 mV in the tile, 2.56%); ``u_tile0`` VSS 10.26 mV (5.41 plus
4.85, 1.47%). The report equals that of ``signoff_0391ddc``.

Flat timing (``build/flat_timing/summary.txt``), four runs, all PASS,
worst slack in ps:

.. code-block:: text

   mode   corner group           setup wns   hold wns
   func   slow  tile                 35.3       30.6
   func   slow  tile_to_tile        335.2      288.8
   func   slow  tile_to_top          40.4       56.7
   func   slow  top                  59.5       46.2
   func   slow  top_to_tile          28.4       54.5
   func   fast  tile                392.6        6.1
   func   fast  tile_to_tile        587.3      139.7
   func   fast  tile_to_top         290.7       13.7
   func   fast  top                 301.7        3.2
   func   fast  top_to_tile         236.4        3.2
   shift  fast  top                6268.0        1.3
   shift  fast  top_to_tile        6022.2        2.9

The tile's views against flat timing, mode func (gap is flat minus view,
``*`` over 10 ps):

.. code-block:: text

   group      dir  | SS setup view flat gap | SS hold view flat gap | FF setup view flat gap | FF hold view flat gap
   cal        in   |  187.9  201.1  13.2*   |   67.3   54.5 -12.8*  |  358.0  368.6  10.6*   |   11.7    3.5  -8.2
   trk_in     in   |  219.2  233.4  14.2*   |   67.1   54.9 -12.2*  |  397.0  407.9  10.9*   |   11.5    3.2  -8.3
   trk_out    out  |  337.2  339.9   2.7    |  124.8  113.8 -11.0*  |  456.9  454.9  -2.0    |   56.0   51.3  -4.7
   list       out  |  225.8  229.9   4.1    |  127.0  113.8 -13.2*  |  354.4  353.3  -1.1    |   55.8   49.7  -6.1
   cfg        in   |   58.9   61.1   2.2    |  135.0  134.7  -0.3   |  377.6  379.5   1.9    |   50.7   50.4  -0.3
   cfg        out  |  340.8  351.4  10.6*   |   79.5   56.7 -22.8*  |  557.6  561.1   3.5    |   32.8   19.9 -12.9*
   seam_west  in   |  207.9  213.8   5.9    |  110.2  111.9   1.7   |  495.2  498.7   3.5    |   41.2   41.9   0.7
   seam_west  out  |  101.7  110.6   8.9    |   85.1   61.1 -24.0*  |  439.6  442.3   2.7    |   28.9   13.7 -15.2*
   seam_east  in   |  180.7  182.5   1.8    |  105.1  106.6   1.5   |  478.0  480.5   2.5    |   47.5   48.2   0.7
   seam_east  out  |  126.4  135.9   9.5    |   79.8   57.5 -22.3*  |  444.2  447.1   2.9    |   27.9   15.7 -12.2*
   rst_frame  in   |   88.5   91.8   3.3    |  169.0  169.3   0.3   |  380.5  383.7   3.2    |   72.2   72.2   0.0
   scan       in   |   17.5   28.4  10.9*   |  164.9  165.8   0.9   |  227.1  236.4   9.3    |   67.7   67.7   0.0
   scan       out  |   34.4   40.4   6.0    |  203.6  179.5 -24.1*  |  290.9  290.7  -0.2    |  102.1   88.4 -13.7*

The output gaps and the scan and cfg setup gaps are of the classes that
the record ``tile_views_flat`` explains (a view's clock-to-output arc is
one late table; pins driven above the slew that the views hold for).

Split of the input gaps of cal and trk_in
-----------------------------------------

The port budgets launch at the clock arrival of the register that
``at_mean_arrival`` picks, the one nearest the mean arrival of the
registers that the session sees. The flat session sees the tiles'
registers as well as the top's; the session on the views sees the top's
alone. The reference was printed in each session (the sign-off command's
``::clock_arrival`` procedures read at the end of ``scripts/flat_timing.tcl``
and ``scripts/view_timing.tcl``, mode func, through a wrapper outside the
repository) on the database of the trial ``top_hold_eco2``, whose tile
and top clock tree are this run's:

.. code-block:: text

                 views                                flat
   clk  SS  cfg_wdata[242]_reg/CLK       537.4 ps   u_tile4/.../fill_cand[282]_reg/CLK   526.1 ps
   clk  FF  cfg_wdata[82]_reg/CLK        372.7 ps   u_tile2/u_tile_regs.counter[99]_reg/CLK  364.7 ps
   axi_clk  request_wdata[2]_reg and s_axi_rdata[0]_reg, the same in both sessions

The flat reference is 11.2 ps earlier at SS and 8.0 ps earlier at FF, so
every input launches that much earlier flat: setup gains and hold loses
the same. What is left of each gap over 10 ps once the reference is taken
out:

.. code-block:: text

   cal     SS setup 13.2 - 11.2 = 2.0   SS hold -12.8 + 11.2 = -1.6   FF setup 10.6 - 8.0 = 2.6
   trk_in  SS setup 14.2 - 11.2 = 3.0   SS hold -12.2 + 11.2 = -1.0   FF setup 10.9 - 8.0 = 2.9

Every remainder is at most 3.0 ps, inside the 5 ps that the record
``tile_views_flat`` gives for the views' slew bound on input checks. The reference class is a property
of the constraints in a flat session, not of the views: sign-off at the
top counts from the top's own registers, as the session on the views does.
