Both levels to global route on the flow of f20c2d2
==================================================

Run ``flow_grt_check``: ``make tile-grt tile-grt-views``, then ``make
top-grt``, in a clean clone of commit f20c2d2 with an empty ``build/``, at
the thread counts that the make files pin (tile 8 and 12, top 3), beside a
CI run. It checks that the committed flow runs through global routing at
both levels by make alone, and gives the figures that the whole run will
start from. No detailed route was run.

Tile
----

.. code-block:: text

   1_synth: 120 s          2_4_pins: 16 s          4_cts: 177 s
   2_1_scan: 17 s          3_1_global_place: 289 s 5_1_grt: 381 s
   2_2_floorplan: 14 s     3_2_place: 75 s         grt_views_slow: 55 s
   2_3_pdn: 74 s                                   grt_views_fast: 53 s
   cts: 16 scan chains stitched in clock order, 1035 links between leaves, link length 19242 um (was 12019 um)
   cts: 1195 hold endpoints under 10 ps before repair, 550 of them scan inputs
   [INFO RSZ-0032] Inserted 2381 hold buffers.
   cts slow: setup WNS 11.0 ps, TNS 0.0 ps, hold WNS 19.9 ps, TNS 0.0 ps
   cts fast: setup WNS 260.3 ps, TNS 0.0 ps, hold WNS 9.3 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 107 hold buffers.
   repaired slow: setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 29.6 ps, TNS 0.0 ps
   repaired fast: setup WNS 295.6 ps, TNS 0.0 ps, hold WNS 9.2 ps, TNS 0.0 ps
   global_route: cells 44032, LVT 18028, RVT 24846, SLVT 1158 (2.6%, limit 32%)

The tile took 1,277 s to its global-route views. Every figure equals that
of ``tile_closure``, whose stages ran by hand at 1 to 5 threads. Global
route used M2 61%, M3 56%, M4 42%, M5 29% and M6 18%, with no overflow.

Top
---

The top ran on these views of the new tile, whose input checks now carry
the derates and a slew range (``tile_views_flat``).

.. code-block:: text

   3_place: 151 s
   placement: 15448 top cells without taps, 8 tiles
   4_cts: 713 s
   [INFO RSZ-0032] Inserted 5519 hold buffers.
   cts slow: setup WNS 28.7 ps, TNS 0.0 ps, hold WNS 36.2 ps, TNS 0.0 ps
   cts fast: setup WNS 259.5 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
   cts slow: u_tile0 .. u_tile7 clk pin arrival 359.0 .. 364.1 ps
   cts fast: mean clock arrival at the top's registers 365.9 ps
   cts: cells 21271, LVT 5857, RVT 15023, SLVT 391 (1.8%, limit 32%)
   5_1_grt: 749 s
   global_route slow: setup WNS -6.5 ps, TNS -6.5 ps, hold WNS 37.3 ps, TNS 0.0 ps
   global_route fast: setup WNS 257.4 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   repaired slow: setup WNS 44.5 ps, TNS 0.0 ps, hold WNS 38.3 ps, TNS 0.0 ps
   repaired fast: setup WNS 279.9 ps, TNS 0.0 ps, hold WNS 11.6 ps, TNS 0.0 ps
   global_route: cells 21413, LVT 5927, RVT 15089, SLVT 397 (1.9%, limit 32%)

The top reached global route 2,904 s after the start, 1,627 s after the
tile's views, with no overflow on any layer.

On the earlier tile's views the same tree stage inserted 1,905 hold
buffers (run ``top_hold``). Traced forward to the first load that is not a
hold buffer, the 5,519 feed 1,111 ``trk_in`` and 730 ``cal_data`` tile
pins, 51 scan inputs of the top's flops, and 3,629 other pins of the top's
own cells. The cause of the rise was not traced; the new views' hold
checks at the bottom of the slew range and their clock slew of 20 ps are
the changes on the tile's side.
