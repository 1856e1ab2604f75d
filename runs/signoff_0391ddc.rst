Whole run of make signoff from commit 0391ddc
==============================================

Run ``signoff_0391ddc``: ``make signoff`` (``scripts/signoff_run.sh``) in a
clean clone of commit 0391ddc, with ``build/`` a link to an empty folder
under ``/var/cache`` and an empty HOME, started at 05:19:53 UTC on
2026-12-23, at the thread counts that the make files pin. Nothing else ran
on the machine until the tile's sign-off had passed; from 08:22 UTC the
tile's release run (``--release -j 4``, low priority, its own ``--out``)
shared it with the top's layout, and from 09:28 the top's release run
(``--release -j 6``, low priority), which was stopped at 09:36 once the
top's sign-off had failed ``slack``. Step lines come from
``build/signoff_run/steps.txt``, figures from the step logs and from
``build/signoff/NAME/report.json``.

Steps
-----

.. code-block:: text

   signoff_run: commit 0391ddc, started 2026-12-23 05:19:53 UTC
   signoff_run: top-synth passed, 8 s (from 0 s)
   signoff_run: tile-grt passed, 810 s (from 0 s)
   signoff_run: top-grt passed, 1887 s (from 810 s)
   signoff_run: tile-layout passed, 7349 s (from 810 s)
   signoff_run: signoff-tile passed, 2171 s (from 8159 s)
   signoff_run: top-layout passed, 5731 s (from 8159 s)
   signoff_run: own-checks passed, 122 s (from 13890 s)
   signoff_run: handoff passed, 238 s (from 13890 s)
   signoff_run: ir-tiles passed, 669 s (from 13890 s)
   signoff_run: flat-timing passed, 740 s (from 13890 s)
   signoff_run: scan-sim passed, 862 s (from 13890 s)
   signoff_run: signoff-top FAILED, 2509 s (from 14752 s), log build/signoff_run/signoff-top.log
   signoff_run: finished after 17261 s
   signoff_run: failed: signoff-top

The whole run took 4 h 48 min (17,261 s), inside the six hours asked and
over the five aimed at. The top's sign-off failed one check, ``slack``,
by 0.32 ps of hold at FF on two endpoints (below); every other check of
both levels passed, ``drc`` at the top among them: the grid change of
5ed5823 removed the 356 M5.AUX.3 markers of ``signoff_2a89544``.

Tile
----

Stage end times, seconds from the start of the run (log times):

.. code-block:: text

   1_synth 61   2_1_scan 73   2_2_floorplan 83   2_3_pdn 123   2_4_pins 133
   3_1_global_place 251   3_2_place 297   4_cts 441   5_1_grt 705
   grt_views_slow 756   grt_views_fast 809
   5_2_droute 7746 (6,765 s)   5_3_extract 7788   5_3_eco 7860   5_route 7865
   6_final 7907   6_final_gds 7918
   views_slow 7973   views_typical 8024   views_fast 8076

Detailed route at 12 threads, markers after each pass and its elapsed time:

.. code-block:: text

   iteration 0   11,096   20:25
   iteration 1    1,562   29:56
   iteration 2      973   20:02
   iteration 3       81   12:19
   then               8   17:27 (25:42 of CPU: about 1.5 threads busy),
                      5    1:46,  5  1:13,  0  9:33
   whole route  1:52:45, 16:42:17 of CPU, peak 16.6 GB

The tile's sign-off (``signoff run signoff/grs_tile.toml -j 4 --record``,
2,171 s beside the top's re-timing):

.. code-block:: text

   PASS  slack        30 of 30 items passed   setup/func/SS 0.032006 ns, hold/func/FF 0.006058 ns
   PASS  electrical   13 of 13 items passed   slew 0.3045 ns at SS on _13485_/B1 (at most 0.32)
   PASS  ir           2 of 2 items passed     VDD 0.44286 %, VSS 0.45429 % (at most 0.6)
   PASS  drc          3 of 3 items passed     the deck ran on 36 of the die's 120 windows
   PASS  coverage     lines 100 % (307 of 307), branches 100 % (91 of 91)
   PASS  mutants      30 of 30 caught, 18 of 20 in control logic
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

The 17 figures equal those of ``signoff_2a89544``, ``signoff_f007a33`` and
``signoff_fdfbaa3`` (the tile's rows of ``runs/signoff.csv`` did not
change). The tile's release run on the same build (``signoff run
signoff/grs_tile.toml --release -j 4 --out build/release_tile``):
``SIGNOFF PASS grs_tile: 28 passed; not applicable: lock, frozen, macros,
antenna, levels, faults``, ``record`` 19 of 19 items passed.

Top
---

Stage end times, seconds from the start of the run (log times):

.. code-block:: text

   1_synth 8   2_1_floorplan 811   2_2_pins 813   2_3_pdn 814   3_place 977
   4_cts 1920   5_1_grt 2695
   5_2_retime 9553 (1,394 s)   5_3_droute 12100 (2,547 s)   5_3_route_fix 12104
   5_4_extract 12127   5_4_eco 12221   5_5_hold 13828 (1,607 s)
   6_final 13861   6_final_gds 13884

.. code-block:: text

   cts slow: setup WNS 28.0 ps, hold WNS 36.0 ps;  fast: hold WNS 10.9 ps
   global_route slow: setup WNS 1.3 ps; repaired slow: setup 26.8 ps, hold 38.6 ps; fast: hold 11.9 ps
   retime slow: setup WNS 49.1 ps, hold WNS 48.3 ps; fast: hold WNS 18.8 ps
   retime: 18113 buffers, 6980 of them hold buffers; worst slew slack -5.1 ps (11 tile inputs)
   detailed route: 7,282 / 1,370 / 503 / 38 / 4 / 4 / 0 markers after each pass
   eco_before slow: setup WNS 2.6 ps;  fast: hold WNS -0.5 ps
   eco: 30 cells changed flavour, none changed footprint; setup WNS 15.9 ps at SS
   hold_eco_before: tile_to_top 121, top 46, top_to_tile 0 endpoints below 10.0 ps at FF, worst -9.8 ps
   hold_eco: 14 slew buffers, 1 buffer halfway along a long wire, 193 hold buffers
   hold_eco: 208 cells added, 0 resized, 404 nets to route again
   hold_eco: detailed route 751 / 76 / 60 / 0 markers, 0 violations after detailed routing

The top's sign-off (``signoff run signoff/grs_top.toml -j 12 --record``,
2,509 s; beside it for its first eight minutes the top's release run):

.. code-block:: text

   FAIL  slack        29 of 30 items passed
         pass setup/func/SS   0.015942 ns, scan_in[8] to u_tile0/scan_in[8]
         fail hold/func/FF    -0.000323 ns, s_axi_rdata[25]_reg/QN to
                              u_cfg_fanout.return_band_rdata[105]_reg/SI;
                              2 of 8876 endpoints miss, by 0.000411 ns in all
         pass hold/shift/FF   0.001016 ns, the same path
   PASS  electrical   13 of 13 items passed   slew 0.02849 ns at SS on u_tile7/seam_w_in_valid (at most 0.03)
   PASS  ir           2 of 2 items passed     VDD 0.95843 %, VSS 0.91057 % (at most 1.8)
   PASS  drc          3 of 3 items passed     the deck ran on 227 of the die's 1134 windows
   PASS  coverage     lines 99.281 % (552 of 556), branches 98.844 % (171 of 173)
   PASS  mutants      29 of 30 caught (1 proved equivalent), 18 of 20 in control logic
   PASS  equiv, gatesim, bench, routing, lvs, levels, goals, and the rest
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL grs_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top has 23,327 cells (5,024 from synthesis), 2,676.0 um2 of cells and
349,652 um of wire. Margins against the aims: setup +15.9 ps (1% of the
period, 9.4 ps, met), hold -0.3 ps (aim 3 ps), slew 1.5 ps under the 30 ps
limit of a tile input (5.0%).

Diagnosis of the hold failure
-----------------------------

The two endpoints are registers of ``u_cfg_fanout`` on ``clk`` that take
data from registers on ``axi_clk``: ``return_band_rdata[105]_reg/SI`` from
``s_axi_rdata[25]_reg`` (-0.32 ps) and ``issue_wdata[16]_reg/D`` from
``request_wdata[16]_reg`` (-0.09 ps). Both paths were timed with the hold
ECO's own set-up (its libraries, constraints, derates and extraction
reads) on the database it starts from (``5_4_eco.odb`` with
``5_4_extract.spef``) and on the final one (``6_final.odb`` with
``6_final.spef``):

.. code-block:: text

                                        ECO's input    final
   return_band_rdata[105] hold at FF     +10.52 ps     -0.32 ps
   issue_wdata[16] hold at FF            +10.23 ps     -0.09 ps
   launch: s_axi_rdata[25]_reg/CLK       338.99 ps     328.47 ps
   capture: return_band_rdata[105] CLK   404.95 ps     405.29 ps
   clk_axi_chain_1 load                   19.10 fF      13.93 fF
   clk_axi_chain_2 load                   16.99 fF      11.81 fF
   clk_axi_chain_2 and _3 delay           27.0, 25.7 ps 21.7, 20.2 ps

The ECO saw both paths above its 10 ps margin and left them. Its
detailed route (751 markers in its first pass) ripped up and routed again
wires of nets that it had not touched, among them two of the ``axi_clk``
chain's nets, which came out about 5 fF lighter each; every register on
``axi_clk`` then clocks 10.5 ps earlier at FF while ``clk``'s registers
stay put, and hold from ``axi_clk`` into ``clk`` loses the same. The ECO
never times its own result on extracted wires, so it did not see this.

Fix, for the next run: time the hold ECO's routed result on its own
extraction and repair what falls below the margin in a second pass, so
that the stage ends judged on the wires it leaves. Not yet written or run.

Project checks
--------------

.. code-block:: text

   vt: SLVT 1125 of 44420 cells, 2.53%, limit 32% (tile)             PASS
   vt: SLVT 412 of 23327 cells, 1.77%, limit 32% (top)               PASS
   utilization: frozen netlist over the core 54.03%, target 54% +- 1  PASS
   channels: 9.936 um between every pair of tiles                     PASS
   clock_insertion: latest tile register at 557.6 ps (u_tile2) against 600.0 ps at SS   PASS
   check-clock-insertion-bad: failed as expected
   xcheck: 2 runs, 0 failed                                           PASS
   scan_shift (tile, top): 0 of 16 chains mismatch                    PASS, PASS
   scan-sim-top-bad: failed as expected on 'chain 0: runs through'
   ir-tiles: worst 17.92 mV (2.56% of 0.70 V) at u_tile3 VDD, limit 21.00 mV   PASS
   handoff: 22 views written                                          PASS

The IR report of every tile instance equals that of ``signoff_2a89544``
to 0.01 mV (u_tile2 VSS 17.06 mV against 17.07).

Flat timing (``build/flat_timing/summary.txt``), four runs, all PASS,
worst slack in ps:

.. code-block:: text

   mode   corner group           setup wns   hold wns
   func   slow  tile                 35.3       30.6
   func   slow  tile_to_tile        335.3      288.7
   func   slow  tile_to_top          40.3       55.3
   func   slow  top                  55.8       46.2
   func   slow  top_to_tile          28.4       54.0
   func   fast  tile                392.6        6.1
   func   fast  tile_to_tile        587.7      139.9
   func   fast  tile_to_top         290.9       12.5
   func   fast  top                 301.3        0.3
   func   fast  top_to_tile         236.2        3.1
   shift  fast  top                6268.8        1.5
   shift  fast  top_to_tile        6022.2        3.1

Flat timing passes (its groups take clock arrivals over both netlists);
the top's hold at FF is +0.3 ps there against -0.3 ps in sign-off.

The tile's views against flat timing, mode func (gap is flat minus view,
``*`` over 10 ps):

.. code-block:: text

   group      dir  | SS setup view flat gap | SS hold view flat gap | FF setup view flat gap | FF hold view flat gap
   cal        in   |  187.2  201.1  13.9*   |   66.2   54.0 -12.2*  |  357.5  368.3  10.8*   |   11.4    3.4  -8.0
   trk_in     in   |  218.5  233.4  14.9*   |   66.6   55.1 -11.5*  |  396.5  407.6  11.1*   |   11.3    3.1  -8.2
   trk_out    out  |  337.9  339.9   2.0    |  125.4  113.7 -11.7*  |  457.4  455.3  -2.1    |   56.3   51.5  -4.8
   list       out  |  226.5  229.9   3.4    |  127.6  113.7 -13.9*  |  354.9  353.6  -1.3    |   56.1   49.9  -6.2
   cfg        in   |   59.1   61.3   2.2    |  134.9  134.6  -0.3   |  377.8  379.7   1.9    |   50.6   50.3  -0.3
   cfg        out  |  340.8  351.4  10.6*   |   79.5   56.6 -22.9*  |  557.6  561.1   3.5    |   32.7   19.8 -12.9*
   seam_west  in   |  207.9  213.8   5.9    |  110.2  111.9   1.7   |  495.2  498.7   3.5    |   41.3   42.0   0.7
   seam_west  out  |  101.7  110.7   9.0    |   79.1   55.3 -23.8*  |  439.6  442.3   2.7    |   25.5   12.5 -13.0*
   seam_east  in   |  180.7  182.6   1.9    |  105.0  106.5   1.5   |  478.0  480.5   2.5    |   47.5   48.1   0.6
   seam_east  out  |  126.2  135.6   9.4    |   79.8   57.5 -22.3*  |  444.1  446.9   2.8    |   28.1   16.0 -12.1*
   rst_frame  in   |   88.8   92.1   3.3    |  169.0  169.3   0.3   |  380.6  383.9   3.3    |   72.2   72.2   0.0
   scan       in   |   16.7   28.4  11.7*   |  163.8  165.3   1.5   |  226.8  236.2   9.4    |   64.2   65.0   0.8
   scan       out  |   35.0   40.3   5.3    |  204.6  180.5 -24.1*  |  291.3  290.9  -0.4    |  101.8   88.1 -13.7*

The output gaps and the input setup gaps are of the classes that the
record ``tile_views_flat`` explains (clock-to-output arc as one late
table; port budget reference and the bound of the input checks). Three
are larger than in ``signoff_2a89544``: cal and trk_in hold at SS (-12.2
and -11.5 against -8.7 and -8.5) and cal and trk_in setup at FF (+10.8 and
+11.1 against +7.6). They are of the port-budget reference class, whose
size follows the clock arrivals of this run's tree; the split into
reference and bound was not measured for this run.
