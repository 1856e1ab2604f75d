Top re-timing on the tile's final views
=======================================

Run ``top_retime``: the top's new back end from global routing, in
``build/h_top``, on a copy of ``grs_top_r3``'s ``5_1_grt.odb`` (placed,
clocked and routed globally on the tile's global-route views). The tile's
final views of ``tile_eco_vt`` were copied into ``build/h_top/tile_views``
with ``max_transition : 60;`` added to every input pin of ``grs_tile``
(60 ps, the library's time unit being 1 ps), standing in for the views with
input slew limits. Every stage ran at 4 threads or fewer.

.. code-block:: text

   make -o build/h_top/5_1_grt.stamp -o build/h_top/5_1_grt.odb build/h_top/5_2_retime.odb \
       TOP_DIR=build/h_top TOP_TILE_DIR=build/grs_tile/grt_views \
       TOP_ECO_TILE_DIR=build/h_top/tile_views TOP_TILE_GDS=build/grs_tile/6_final.gds

Estimates against extraction
----------------------------

Before the repair margins were set, the same netlist of ``grs_top_r3`` was
timed twice with the final views, reading the parasitics before and after
the SDC as sign-off does: ``5_1_grt.odb`` with its global-route estimates,
and ``5_2_droute.odb`` (the routed top before its ECO) with the extraction
of ``top_eco``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global-route estimate
     - Extraction
   * - Setup WNS at SS (ps)
     - +19.0 (``frame_count[30]_reg``)
     - -19.6 (the wrap from tile 0)
   * - ``scan_in[15]`` into ``u_tile0`` at SS (ps)
     - +95.2
     - -12.1
   * - Hold WNS at FF (ps)
     - +9.8
     - -7.1 (``u_cfg_fanout.issue_register[3]_reg/D``)
   * - Tile input pins over 60 ps at SS
     - 724
     - 728
   * - Slew at ``u_tile0/scan_in[15]`` at SS (ps)
     - 127.7
     - 183.5

Per endpoint (the same two sessions, every endpoint below 60 ps of hold at
FF or 150 ps of setup at SS in the estimate):

.. list-table::
   :header-rows: 1

   * - Extraction less estimate (ps)
     - 1st percentile
     - 5th percentile
     - Median
     - Worst
   * - Hold at FF, 6,794 endpoints
     - -19.5
     - -8.9
     - -0.9
     - -25.3 (``seam_w_in_data[160]_reg/D``, +29.0 to +3.7)
   * - Setup at SS, 42 endpoints
     - -107.4
     - -102.8
     - -12.9
     - -107.4 (``u_tile0/scan_in[15]``)

The setup losses of 80 to 107 ps are all on the longest nets of the band:
the wrap (+79.4 to -19.6), ``scan_in[15]`` and the ``scan_out`` ports. The
same estimate with the resistance of M2 to M7 scaled by 1.5 or 2.0 did not
follow the extraction either. At 1.5, ``scan_in[15]`` read +50.7 (extracted
-12.1) while ``scan_in[3]`` read -69.6 (extracted +97.3). The error is
therefore per net and of either sign, as if the detailed router did not
keep the global route's layers on these nets. That was not checked.

On the ``scan_in[15]`` path each BUFx3 stage took 86 ps in the estimate and
104 to 108 ps extracted, and the last wire 28 against 48 ps. Over a sample
of 3,278 nets, nets with 15 to 30 fF of estimated wire had 4% more
capacitance extracted and a median of 18% more slew (up to 72%), so the
difference lies mostly in the wires' resistance. The repair margins were
set from these figures: 50 ps of setup, 20 ps of hold and 25% of slew.

Runs
----

The stage was run three times. The first version loaded the guides with
``global_route -start_incremental`` at the start and stopped at the end of
its incremental route:

.. code-block:: text

   [INFO RSZ-0038] Inserted 858 buffers in 728 nets.
   [INFO RSZ-0032] Inserted 1745 hold buffers.
   [ERROR GRT-0183] Net net25842: heap underflow during 3D maze routing.

The second (2,153 s) routed the whole top globally before and after the
repair. The repair met its margins on its own estimates, but the new global
route of every net took them away again, to 4.7 ps of setup on
``scan_in[13]``, and the tie net of the constant phi bit kept 1.6 ns of
slew at seven tile pins, because repair leaves constant nets alone.

The third is the committed script, run by hand on the second run's
database (464 s): a global route of the whole top, the repair, then only
the nets that legalization moved routed again (``-start_incremental``
after the repair, as the global-route stage does), with a tie cell of its
own for every tile pin on a tie net and ``scan_en`` freed for the slew
repair. ``repair_tie_fanout`` crashed on the tile pins (signal 8 in
``dpl::Opendp::pointOffMacro``), so the script makes those tie cells
itself.

.. code-block:: text

   [INFO RSZ-0038] Inserted 30 buffers in 28 nets.
   [INFO RSZ-0051] Resized 22 instances: 8 up, 0 up match, 0 down, 14 VT
   [INFO RSZ-0032] Inserted 46 hold buffers.
   retime: 8 tile pins get a tie cell of their own
   retime slow: setup WNS 50.5 ps, TNS 0.0 ps, hold WNS 47.5 ps, TNS 0.0 ps
   retime fast: setup WNS 273.4 ps, TNS 0.0 ps, hold WNS 19.8 ps, TNS 0.0 ps
   retime slow: 0 pins over their slew limit, 0 of them tile inputs
   retime: worst slew slack 15.8 ps against a limit of 60.0 ps
   retime: 20109 buffers, 9186 of them hold buffers
   retime: cells 25138, LVT 5720, RVT 19096, SLVT 322 (1.3%, limit 32%)

Results
-------

Figures are global-route estimates in mode ``func`` on the patched final
views. The stage itself times mode ``func`` alone. Mode ``shift`` on the
third run's database, timed by hand with the shift SDC and the same
estimates, read +5,621 ps of setup at SS, +47.8 and +19.3 ps of hold at SS
and FF (``u_tile2/trk_in[150]``), and a worst slew slack of 15.8 of 60 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grs_top_r3`` 5_1_grt
     - After the third run
   * - Setup WNS, SS / FF (ps)
     - +19.0 / +261.5
     - +50.5 / +273.4
   * - Hold WNS, SS / FF (ps)
     - +36.1 / +9.8
     - +47.5 / +19.8
   * - Pins over their slew limit, SS / FF
     - 724 / 147 (all tile inputs)
     - 0 / 0
   * - Worst slew slack (ps)
     - -1,916.6 (tie net at ``u_tile7/seam_e_in_data[32]``)
     - +15.8 of 60
   * - ``scan_in[15]`` into ``u_tile0``, SS / FF (ps)
     - +95.2 / +379.3, 127.7 ps of slew at the pin
     - +97.0 / +320.0, 21.5 ps of slew at the pin
   * - Buffers, of them hold buffers
     - 17,285 / 7,278
     - 20,109 / 9,186
   * - Cells, SLVT share
     - 22,306, 1.2%
     - 25,138, 1.3%

The ``scan_in[15]`` path now runs through six SLVT stages, the last a
BUFx3 next to the pin (``wire24116``), and reaches the pin with 21.5 ps of
slew in place of 128 ps. About 2,800 buffers were added, 1,908 of them for
hold: the 20 ps hold margin at FF takes 1,900 endpoints that the previous
flow left between 10 and 20 ps.

Threshold-voltage ECO, tried on the old routed top
--------------------------------------------------

``flow/top/eco.tcl`` was run by hand (1 thread, 157 s) on ``grs_top_r3``'s
``5_2_droute.odb`` and extraction with the patched views, to try its swaps
on a routed database with misses:

.. code-block:: text

   eco_before slow: setup WNS -19.6 ps, TNS -31.8 ps, hold WNS 34.5 ps, TNS 0.0 ps
   eco_before fast: setup WNS 271.6 ps, TNS 0.0 ps, hold WNS -7.1 ps, TNS -71.0 ps
   eco: 58 cells swapped for slew
   eco: 4 cells swapped for setup, WNS 12.6 ps at SS
   eco: 1 cells swapped for hold, WNS -7.1 ps at FF
   eco: 63 cells changed flavour, none changed footprint
   eco: 103 pins within 5% of their slew limit after the ECO

Swaps mended setup. They cannot mend hold where the path is RVT already,
nor the 60 ps limit at tile pins that the old top drives through long
BUFx3 stages. Both must be met before the detailed route.

Detailed route
--------------

The third run's database was routed in detail once, with the keep-out of
the route fix in place from the start (``make ... build/h_top/5_3_droute.odb
TOP_ROUTE_THREADS=3``, 3 threads so that the ECO trial could run beside it).
The route was stopped in iteration 7, after 2 h 41 min, to meet the
deadline, and wrote no database.

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``top_route_edge`` (10 threads)
     - This route (3 threads)
     - Elapsed
   * - 0
     - 13,945
     - 6,591
     - 52:05
   * - 1
     - 1,453
     - 1,629
     - 1:02:45
   * - 2
     - 1,036
     - 1,332
     - 20:03
   * - 3
     - 22
     - 66
     - 14:36
   * - 4 to 6
     - 13, 12, 12
     - 25, 24, 24
     - about 1 min each
   * - 7 to 11
     - 1
     - (stopped)
     -

.. code-block:: text

   violation type: Short
     srcs: net:VSS net:net15703
     bbox = (471.9240, 59.4170) - (471.9420, 59.4310) on Layer M3
   violation type: Metal Spacing
     srcs: net:VDD net:clknet_leaf_7_clk_segment2_root_net
     bbox = (400.7520, 79.6330) - (400.7700, 79.6670) on Layer M3

All 24 markers after iteration 6 are on M3 against ``VDD`` or ``VSS`` (12
spacing, 12 shorts), beside the supply via stacks in the band and the
channels, mostly on ``scan_en`` branches. This is the class of the one
marker that the route fix cleared, now at 24 places, so the single box in
``droute.tcl`` does not stand in for the route fix. Extraction, the ECO,
the final stage and sign-off were not run on this top.
