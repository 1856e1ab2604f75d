Whole run of make signoff from commit 2a89544
==============================================

Run ``signoff_2a89544``: ``make signoff`` (``scripts/signoff_run.sh``) in a
clean clone of commit 2a89544, with ``build/`` a link to an empty folder
under ``/var/cache`` and an empty HOME, started at 23:19:26 UTC on
2026-12-22, at the thread counts that the make files pin. Nothing else ran
on the machine until the tile's sign-off had passed; from 02:37 UTC the
tile's release run (``signoff run signoff/grs_tile.toml --release -j 4``,
at low priority, its own ``--out``) shared it with the top's layout. The
flow files of 2a89544 are those of cb67950; the later commits changed only
``runs/`` and the README. Step lines come from
``build/signoff_run/steps.txt``, figures from the step logs and from
``build/signoff/NAME/report.json``.

Steps
-----

.. code-block:: text

   signoff_run: commit 2a89544, started 2026-12-22 23:19:26 UTC
   signoff_run: top-synth passed, 9 s (from 0 s)
   signoff_run: tile-grt passed, 756 s (from 0 s)
   signoff_run: top-grt passed, 1352 s (from 756 s)
   signoff_run: tile-layout passed, 7466 s (from 756 s)
   signoff_run: signoff-tile passed, 2397 s (from 8222 s)
   signoff_run: top-layout passed, 5758 s (from 8222 s)
   signoff_run: own-checks passed, 167 s (from 13980 s)
   signoff_run: handoff passed, 288 s (from 13980 s)
   signoff_run: flat-timing passed, 912 s (from 13980 s)
   signoff_run: ir-tiles passed, 924 s (from 13980 s)
   signoff_run: scan-sim passed, 1194 s (from 13980 s)
   signoff_run: signoff-top FAILED, 3183 s (from 15174 s), log build/signoff_run/signoff-top.log
   signoff_run: finished after 18357 s
   signoff_run: failed: signoff-top

The whole run took 5 h 6 min (18,357 s), inside the six hours asked and
over the five aimed at. The top's sign-off failed one check, ``drc``
(below); every other step passed. The tile's views were ready at 8,222 s
(2 h 17 min), the top's final database at 13,980 s (3 h 53 min), the
project checks and hand-off views at 15,174 s, and the top's sign-off,
run alone, took 3,183 s.

On this machine the tile's steps took about twice as long as in
``signoff_fdfbaa3`` (tile-grt 756 s against 396 s, tile-layout 7,466 s
against 3,276 s) with the same flow files and the same figures; the cause
(the host's speed or its load outside this run) was not examined. The
tile's detailed route is 6,808 s of the 7,466 s and is the longest step;
the top's layout waits for the tile's final views.

Tile
----

Stage end times, seconds from the start of the run (log times):

.. code-block:: text

   1_synth 57      2_1_scan 70      2_2_floorplan 80   2_3_pdn 123   2_4_pins 133
   3_1_global_place 242    3_2_place 283    4_cts 415    5_1_grt 666
   grt_views_slow 711      grt_views_fast 755
   5_2_droute 7563 (6,808 s)   5_3_extract 7610   5_3_eco 7698   5_route 7704
   6_final 7792    6_final_gds 7808
   views_slow 7902  views_typical 8003  views_fast 8105

Detailed route, markers after each pass and its elapsed time at 12 threads:

.. code-block:: text

   iteration 0   7,088   15:51
   iteration 1   1,251   28:24
   iteration 2     838   22:37
   iteration 3      74   12:38
   then              8   17:37,  5  2:08,  5  1:20,  0  10:15

The tile's sign-off (``signoff run signoff/grs_tile.toml -j 4 --record``,
2,397 s beside the top's re-timing and route):

.. code-block:: text

   PASS  slack        30 of 30 items passed   setup/func/SS 0.032006 ns, hold/func/FF 0.006058 ns
   PASS  electrical   13 of 13 items passed   slew 0.3045 ns at SS on _13485_/B1 (at most 0.32),
                                              cap 18.83 fF (at most 23.04)
   PASS  ir           2 of 2 items passed     VDD 0.44286 %, VSS 0.45429 % (at most 0.6), 3.18 mV
   PASS  routing      6 of 6 items passed     0 violations, 0 shorts, 0 of 44650 nets open
   PASS  drc          3 of 3 items passed     the deck ran on 36 of the die's 120 windows
   PASS  coverage     lines 100 % (307 of 307), branches 100 % (91 of 91)
   PASS  mutants      30 of 30 caught, 18 of 20 in control logic
   PASS  rebuilt      4 of 4 items passed     views/ equal the views of this run
   PASS  goals        die_area_um2 10787 (10786 to 10788)
   PASS  design, bench, gatesim, size, equiv, rtl, structure, crossings, placement,
         grid, power, lvs, corners, parasitics, clocks, sdc, constrained, exceptions
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder; the
lock was compared in the working checkout with ``signoff lock`` (LOCK PASS,
0 of 2 locked files missing or changed). The 17 figures written to
``runs/signoff.csv`` equal those of ``signoff_f007a33`` and
``signoff_fdfbaa3`` (the file did not change): at pinned thread counts the
tile repeats its recorded figures. Margins against the aims of 1% of the
period in setup (9.4 ps), 3 ps in hold and 5% in slew: setup +32.0 ps, hold
+6.1 ps, slew 15.5 ps under the 320 ps limit (4.8%, short of 5% by
0.5 ps).

Tile release run (``signoff run signoff/grs_tile.toml --release -j 4 --out
build/release_tile``, 3,000 s at low priority beside the top's layout):
``SIGNOFF PASS grs_tile: 28 passed; not applicable: lock, frozen, macros,
antenna, levels, faults``, with ``record`` 19 of 19 items passed against the
figures just written.

Top
---

Stage end times, seconds from the start of the run (log times):

.. code-block:: text

   1_synth 9   2_1_floorplan 757   2_2_pins 759   2_3_pdn 759   3_place 858
   4_cts 1458  5_1_grt 2106
   5_2_retime 9904 (1,682 s)   5_3_droute 11921 (2,017 s)   5_3_route_fix 11925
   5_4_extract 11945   5_4_eco 12049   5_5_hold 13894 (1,845 s)
   6_final 13940   6_final_gds 13973

.. code-block:: text

   cts slow: setup WNS 28.0 ps, TNS 0.0 ps, hold WNS 36.0 ps, TNS 0.0 ps
   cts fast: setup WNS 256.8 ps, TNS 0.0 ps, hold WNS 10.9 ps, TNS 0.0 ps
   cts: 5068 hold buffers
   repaired slow: setup WNS 38.5 ps, TNS 0.0 ps, hold WNS 38.6 ps, TNS 0.0 ps
   repaired fast: setup WNS 283.6 ps, TNS 0.0 ps, hold WNS 12.6 ps, TNS 0.0 ps
   retime slow: setup WNS 50.4 ps, TNS 0.0 ps, hold WNS 48.3 ps, TNS 0.0 ps
   retime fast: setup WNS 245.9 ps, TNS 0.0 ps, hold WNS 18.8 ps, TNS 0.0 ps
   retime slow: 11 pins over their slew limit, 11 of them tile inputs (worst -5.4 ps against 30 ps)
   retime: 18106 buffers, 6977 of them hold buffers; cells 23112, SLVT 1.7%
   detailed route: 4,538 / 712 / 222 / 6 / 1 / 1 / 0 markers after each pass
   route_fix: 0 markers in the router's report
   eco_before fast: hold WNS -10.0 ps at FF (extracted)
   eco: 26 cells changed flavour, none changed footprint; setup WNS 5.0 ps at SS
   hold_eco_before: tile_to_top 37, top 57, top_to_tile 24 endpoints below 10.0 ps at FF
   hold_eco: 11 slew buffers, 1 buffer halfway along a long wire
             (cfg_wdata[226]_reg/D, 337.34 ps against 320 ps), 158 hold buffers
   hold_eco: 170 cells added, 0 resized, 335 nets to route again
   hold_eco: detailed route 542 / 59 / 58 / 4 / 4 / 0 markers, 0 violations after detailed routing

These are the figures of ``top_hold_eco`` (same flow files, committed tile
views there, this run's own views here) line for line.

The top's sign-off (``signoff run signoff/grs_top.toml -j 12 --record``,
3,183 s, alone):

.. code-block:: text

   PASS  slack        30 of 30 items passed   setup/func/SS 0.004966 ns, scan_in[12] to u_tile0/scan_in[12];
                                              hold/shift/FF 0.009383 ns, trk_in[766] to u_tile2/trk_in[254];
                                              hold/func/FF 0.009909 ns
   PASS  electrical   13 of 13 items passed   slew 0.02847 ns at SS on u_tile6/seam_w_in_data[35] (at most 0.03)
   PASS  ir           2 of 2 items passed     VDD 0.95829 %, VSS 0.91057 % (at most 1.8), 6.71 mV
   PASS  coverage     lines 99.281 % (552 of 556), branches 98.844 % (171 of 173)
   PASS  mutants      29 of 30 caught (1 proved equivalent), 18 of 20 in control logic
   PASS  equiv, gatesim, bench, routing (0 violations), levels, goals, and the rest
   FAIL  drc          3 of 4 items passed, 3169 s
                      rule/M5.AUX.3: 356 of 'M5 may not bend' at (627.48, 83.70) in grs_top,
                      (631.78, 83.70) in grs_top, (631.80, 83.70) in grs_top and 353 more;
                      stock blocks have none
                      (the deck ran on 227 of the die's 1134 windows)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL grs_top (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top has 23,282 cells (5,024 from synthesis), 2,672.5 um2 of cells and
348,975 um of wire, 0 router violations. Margins against the aims: setup
+5.0 ps (short of 1% of the period, 9.4 ps, by 4.4 ps), hold +9.4 ps (aim
3 ps), slew 1.5 ps under the 30 ps limit of a tile input (5.1%, aim 5%).

Diagnosis of the DRC failure. The 356 markers are pairs of corners at 178
places in the windows that the deck drew: 149 on the rail at y = 83.70 um
in the top's band, from x = 70 to 1,132 um, the rest on rails in the
channels between tiles and at the die's west edge.
The final DEF has, at each of them, two pieces of the power grid's M5 via
pad (``SHAPE DRCFILL``) stacked in y: one 46 nm wide from 83.701 to
83.755 um under the V5 cut and one 24 nm wide from 83.634 to 83.701 um
over the V4 cut. The change of width is the bend. They come from the top's
M2-to-M7 stacks of commit f007a33 (``-max_columns 1 -ongrid {M3 M4 M5
M6}``): with M4 and M6 pads each put on their own tracks, the V4 and V5 cuts
of a stack lie apart where the two tracks do, and pdngen joins them with a
minimum-width M5 piece. The earlier signed-off top (``signoff_top_fix``)
had seven-column stacks; no whole run since f007a33 reached the top's
``drc`` (``signoff_f007a33`` and ``signoff_fdfbaa3`` were stopped earlier,
``top_hold_eco`` before it), so this is the first deck run on these stacks.

Fix (commit 5ed5823): the stacks put M3, M4 and M5 on their tracks and not M6.
M4 stays on its tracks since it carries 122,509 um of the top's wire
against 48,419 um on M6. On this run's ``2_2_pins.odb``, the grid stage
gives, counting the power nets' M3 to M6 pieces by width:

.. code-block:: text

   stacks as run here:    M5 DRCFILL 46 nm 14,099, 24 nm 408;  M4 24 nm 18,239;  M6 54 nm 18,239
   M6 off its tracks:     M5 DRCFILL 46 nm 16,051, 24 nm 0;    M4 24 nm 18,239;  M6 54 nm 18,239

The same number of stacks remains and no 24 nm M5 piece. The top's
stages from synthesis to global route were run again on the new grid
(``make top-grt`` in a clone of 2a89544 with the ``flow/top/pdn.tcl`` of 5ed5823, on this run's tile views from
global routing, build folder of its own, same thread counts):

.. code-block:: text

                          this run                   new grid
   M6 capacity / usage    524,071 / 13.24%           524,790 / 13.73%
   total overflow         0                          0
   global wirelength      379,283 um                 379,207 um
   placement timing       setup 29.5, hold 20.6 ps   the same
   cts slow / fast        28.0 / 10.9 ps             the same
   global_route slow      setup -13.1 ps             setup +1.3 ps
   repaired slow          setup 38.5, hold 38.6 ps   setup 26.8, hold 38.6 ps
   repaired fast          hold 12.6 ps               hold 11.9 ps
   global_route cells     20,952                     20,958

Its effect on the detailed route and on the deck is not yet seen: the
next whole run shows both. The top's release run (``--release -j 6``, started beside the
sign-off) was stopped once the sign-off had failed.

Project checks
--------------

.. code-block:: text

   vt: SLVT 1125 of 44420 cells, 2.53%, limit 32% (tile)           PASS
   vt: SLVT 421 of 23282 cells, 1.81%, limit 32% (top)             PASS
   utilization: frozen netlist over the core 54.03%, target 54% +- 1   PASS
   channels: 9.936 um between every pair of tiles                   PASS
   clock_insertion: latest tile register at 544.4 ps (u_tile2) against 600.0 ps at SS   PASS
   check-clock-insertion-bad: failed as expected
   xcheck: 2 runs, 0 failed                                         PASS
   scan_shift (tile, top): 0 of 16 chains mismatch                  PASS, PASS
   scan-sim-top-bad: failed as expected on 'chain 0: runs through'
   ir-tiles: worst 17.92 mV (2.56% of 0.70 V) at u_tile3 VDD, limit 21.00 mV   PASS
   handoff: 22 views written                                        PASS

IR drop of every tile instance at 1.25 times the workload's power
(``build/handoff/ir_tiles.rpt``; top's drop at the instance's pins plus
the tile's own):

.. code-block:: text

   instance rail   top mV  tile mV total mV % supply  verdict
   u_tile0  VDD     10.92     5.40    16.32     2.33  PASS
   u_tile0  VSS      5.41     4.85    10.26     1.47  PASS
   u_tile1  VDD     10.23     5.39    15.62     2.23  PASS
   u_tile1  VSS     10.79     4.84    15.63     2.23  PASS
   u_tile2  VDD      9.33     5.40    14.73     2.10  PASS
   u_tile2  VSS     12.20     4.86    17.07     2.44  PASS
   u_tile3  VDD     12.52     5.40    17.92     2.56  PASS
   u_tile3  VSS     11.72     4.85    16.57     2.37  PASS
   u_tile4  VDD     11.54     5.40    16.94     2.42  PASS
   u_tile4  VSS     11.43     4.83    16.26     2.32  PASS
   u_tile5  VDD      6.88     5.40    12.28     1.75  PASS
   u_tile5  VSS     11.54     4.81    16.36     2.34  PASS
   u_tile6  VDD      7.65     5.39    13.04     1.86  PASS
   u_tile6  VSS     10.17     4.80    14.97     2.14  PASS
   u_tile7  VDD     10.71     5.40    16.11     2.30  PASS
   u_tile7  VSS      5.53     4.89    10.41     1.49  PASS

Flat timing (``build/flat_timing/summary.txt``), four runs, all PASS,
worst slack in ps:

.. code-block:: text

   mode   corner group           setup wns   hold wns
   func   slow  tile                 35.3       30.6
   func   slow  tile_to_tile        325.7      292.3
   func   slow  tile_to_top          46.0       55.7
   func   slow  top                  70.6       45.2
   func   slow  top_to_tile          15.0       56.3
   func   fast  tile                392.6        6.1
   func   fast  tile_to_tile        585.9      132.1
   func   fast  tile_to_top         265.2       15.0
   func   fast  top                 297.7        9.7
   func   fast  top_to_tile         231.2        3.6
   shift  slow  tile               8822.4       30.6
   shift  slow  top                5714.5       41.3
   shift  fast  top                6276.6        5.6
   shift  fast  top_to_tile        6029.0        3.2

The tile's views against flat timing, per port group, mode func (gap is
flat minus view, ``*`` over 10 ps). Every starred gap here is of a class
that the record ``tile_views_flat`` explains under Causes of the gaps:
input setup at SS on cal and trk_in (+11.4 and +12.4, view pessimistic:
the port budgets' reference and the bound of the input checks), output
setup of cfg at SS (+12.1, view pessimistic: the clock-to-output arc is
slower than the tile's own path at the top's load) and every output hold
(-12.0 to -24.1, view optimistic: the clock-to-output arc is one late
table). The last is the margin that the top's hold ECO keeps with its
0.85 early derate on the tiles' outputs.

.. code-block:: text

   group      dir  | SS setup view flat gap | SS hold view flat gap | FF setup view flat gap | FF hold view flat gap
   cal        in   |  186.6  198.0  11.4*   |   65.5   56.8  -8.7   |  357.0  364.6   7.6    |    9.7    4.1  -5.6
   trk_in     in   |  221.7  234.1  12.4*   |   64.8   56.3  -8.5   |  399.0  406.6   7.6    |    9.5    3.6  -5.9
   trk_out    out  |  332.5  337.0   4.5    |  124.6  110.1 -14.5*  |  452.7  453.7   1.0    |   55.6   48.6  -7.0
   list       out  |  221.6  227.4   5.8    |  126.9  110.2 -16.7*  |  350.6  352.5   1.9    |   56.1   47.5  -8.6
   cfg        in   |   91.9   94.5   2.6    |  135.3  135.0  -0.3   |  411.5  413.6   2.1    |   51.1   50.8  -0.3
   cfg        out  |  321.9  334.0  12.1*   |   79.7   56.9 -22.8*  |  546.9  550.5   3.6    |   33.2   20.3 -12.9*
   seam_west  in   |  208.8  215.0   6.2    |  103.1  104.9   1.8   |  491.1  494.9   3.8    |   35.0   35.7   0.7
   seam_west  out  |   96.5  105.3   8.8    |   82.9   59.1 -23.8*  |  433.2  435.8   2.6    |   29.2   15.0 -14.2*
   seam_east  in   |  195.5  197.3   1.8    |  100.8  102.3   1.5   |  490.9  493.4   2.5    |   44.4   45.0   0.6
   seam_east  out  |  161.3  171.0   9.7    |   77.7   55.7 -22.0*  |  465.9  468.9   3.0    |   28.3   16.3 -12.0*
   rst_frame  in   |   49.2   53.4   4.2    |  167.7  168.1   0.4   |  387.6  390.2   2.6    |   71.4   71.5   0.1
   scan       in   |    6.2   15.0   8.8    |  164.3  165.1   0.8   |  225.8  231.2   5.4    |   66.3   67.2   0.9
   scan       out  |   41.5   46.0   4.5    |  206.3  182.2 -24.1*  |  263.1  265.2   2.1    |  106.6   92.9 -13.7*
   views slow: 0 pins over their slew limit, 0 of them tile pins
   views fast: 0 pins over their slew limit, 0 of them tile pins

The path of ``scan_in[15]`` into tile 0 that failed by 22.8 ps in
``flat_timing_eco`` meets with 15.0 ps flat (group scan in, SS setup).
