Flat timing of the edge-row top
===============================

Run ``flat_timing_edge``: ``make flat-timing`` on the final netlists and
SPEF of ``top_route_edge`` and of the filled tile (``tile_eco``), in both
modes at SS and FF, one thread a run, four runs side by side beside the
top's sign-off run. Slack in ps, groups by where a path starts and ends.

.. code-block:: text

   Flat timing of grs_top, clocks propagated, parasitics spef
   Top: build/grs_top/6_final.v build/grs_top/6_final.spef
   Tile: build/grs_tile/6_final.v build/grs_tile/6_final.spef
   mode   corner verdict  runtime
   func   slow  FAIL       944 s
   func   fast  FAIL      1052 s
   shift  slow  PASS       987 s
   shift  fast  FAIL      1149 s
   mode   corner group           setup wns  setup tns  fails   hold wns   hold tns  fails
   func   slow  tile                 15.6        0.0      0       22.5        0.0      0
   func   slow  tile_to_tile        351.4        0.0      0      212.8        0.0      0
   func   slow  tile_to_top         -12.8      -12.8      1       34.7        0.0      0
   func   slow  top                  12.1        0.0      0       34.5        0.0      0
   func   slow  top_to_tile         -53.1      -55.2      2       54.6        0.0      0
   func   fast  tile                400.0        0.0      0        2.8        0.0      0
   func   fast  tile_to_tile        600.2        0.0      0       96.9        0.0      0
   func   fast  tile_to_top         280.9        0.0      0        2.5        0.0      0
   func   fast  top                 287.2        0.0      0       -6.4      -59.3     30
   func   fast  top_to_tile         239.2        0.0      0        2.5        0.0      0
   shift  slow  tile               8802.6        0.0      0       22.5        0.0      0
   shift  slow  tile_to_tile       9138.4        0.0      0      212.8        0.0      0
   shift  slow  tile_to_top        6992.7        0.0      0       34.7        0.0      0
   shift  slow  top                5796.4        0.0      0       30.1        0.0      0
   shift  slow  top_to_tile        5370.3        0.0      0       53.7        0.0      0
   shift  fast  tile               9187.0        0.0      0        2.8        0.0      0
   shift  fast  tile_to_tile       9387.2        0.0      0       96.9        0.0      0
   shift  fast  tile_to_top        7256.2        0.0      0        2.5        0.0      0
   shift  fast  top                6327.4        0.0      0       -4.5      -33.2     23
   shift  fast  top_to_tile        6076.8        0.0      0        1.9        0.0      0

Against ``flat_timing`` (the layouts of ``top_route``):

.. list-table::
   :header-rows: 1

   * - Miss
     - ``flat_timing``
     - ``flat_timing_edge``
   * - setup, tile 0 into the wrap (tile_to_top, SS)
     - -43.7 ps
     - -12.8 ps
   * - setup, ``scan_in`` into tile 0's track registers (top_to_tile, SS)
     - -20.2 ps, 4 endpoints
     - -53.1 ps, 2 endpoints
   * - hold, top (func, FF)
     - -5.1 ps
     - -6.4 ps, 30 endpoints
   * - hold, top (shift, FF)
     - -48.2 ps at SS
     - -4.5 ps, 23 endpoints; shift passes at SS

The worst path now runs from ``scan_in[15]`` at the north middle to
``u_tile0/trk_out[237]_reg``, a scan input of tile 0 about 600 um away,
with a fifth of the period as its input delay. Sign-off at the top times
these paths against the tile's Liberty view and passes them (run
``signoff_top_edge``); why flat timing finds them 53 ps slower was not yet
analysed. The shift hold from ``scan_en`` is mended to within 5 ps.
