Flat timing across the hierarchy
================================

Run: ``make flat-timing`` on the final netlists and SPEF of ``tile_route``
and ``top_route`` (each tile instance reads the tile's SPEF by path), in
both modes at SS and FF, one thread a run, four runs side by side, about
15 minutes each. Slack in ps; groups by where a path starts and ends.

func at SS
----------

.. code-block:: text

   flat: groups                 setup wns  setup tns  fails   hold wns   hold tns  fails
   flat: group tile                 15.6        0.0      0       22.5        0.0      0
   flat: group tile_to_tile        327.9        0.0      0      241.2        0.0      0
   flat: group tile_to_top         -43.7      -43.7      1       47.2        0.0      0
   flat: group top                  34.9        0.0      0       21.0        0.0      0
   flat: group top_to_tile         -20.2      -46.6      4       42.7        0.0      0
   flat: total setup wns -43.7 ps, tns -90.3 ps, hold wns 21.0 ps, tns 0.0 ps
   flat: timed, 871 s
   flat: miss: setup in group tile_to_top: 1 endpoints fail, worst -43.7 ps, total -43.7 ps
   flat: miss: setup in group top_to_tile: 4 endpoints fail, worst -20.2 ps, total -46.6 ps
   flat: FAIL

func at FF
----------

.. code-block:: text

   flat: groups                 setup wns  setup tns  fails   hold wns   hold tns  fails
   flat: group tile                400.0        0.0      0        2.8        0.0      0
   flat: group tile_to_tile        581.1        0.0      0      123.5        0.0      0
   flat: group tile_to_top         265.7        0.0      0       18.3        0.0      0
   flat: group top                 282.0        0.0      0       -5.1      -45.3     19
   flat: group top_to_tile         223.8        0.0      0       -3.3      -42.6     56
   flat: total setup wns 223.8 ps, tns 0.0 ps, hold wns -5.1 ps, tns -87.9 ps
   flat: timed, 936 s
   flat: miss: hold in group top: 19 endpoints fail, worst -5.1 ps, total -45.3 ps
   flat: miss: hold in group top_to_tile: 56 endpoints fail, worst -3.3 ps, total -42.6 ps
   flat: FAIL

shift at SS
-----------

.. code-block:: text

   flat: groups                 setup wns  setup tns  fails   hold wns   hold tns  fails
   flat: group tile               8802.6        0.0      0       22.5        0.0      0
   flat: group tile_to_tile       9114.9        0.0      0      241.2        0.0      0
   flat: group tile_to_top        6991.1        0.0      0       47.2        0.0      0
   flat: group top                5622.7        0.0      0      -48.2    -1515.2     37
   flat: group top_to_tile        5204.8        0.0      0       42.4        0.0      0
   flat: total setup wns 5204.8 ps, tns 0.0 ps, hold wns -48.2 ps, tns -1515.2 ps
   flat: timed, 884 s
   flat: miss: hold in group top: 37 endpoints fail, worst -48.2 ps, total -1515.2 ps
   flat: FAIL

shift at FF
-----------

.. code-block:: text

   flat: groups                 setup wns  setup tns  fails   hold wns   hold tns  fails
   flat: group tile               9187.0        0.0      0        2.8        0.0      0
   flat: group tile_to_tile       9368.2        0.0      0      123.5        0.0      0
   flat: group tile_to_top        7240.0        0.0      0       18.3        0.0      0
   flat: group top                6205.8        0.0      0      -31.3     -806.0     56
   flat: group top_to_tile        5966.0        0.0      0       -3.0      -28.9     34
   flat: total setup wns 5966.0 ps, tns 0.0 ps, hold wns -31.3 ps, tns -834.9 ps
   flat: timed, 965 s
   flat: miss: hold in group top: 56 endpoints fail, worst -31.3 ps, total -806.0 ps
   flat: miss: hold in group top_to_tile: 34 endpoints fail, worst -3.0 ps, total -28.9 ps
   flat: FAIL

Findings
--------

- Setup at SS in mode func: one path from tile 0's west seam valid
  (``u_tile0/u_seam_west/seam_valid_reg``) into the westward wrap's first
  register ``_8045_`` misses by 43.7 ps; the top's own sign-off misses the
  same path by 50.4 ps. Four paths from ``scan_in`` ports (13, 15, 11, 9)
  to tile 0's first scan flops miss by up to 20.2 ps: the scan links from
  the north middle to tile 0 again, which the top's sign-off meets against
  the tile's view.
- Hold at FF in mode func: 19 endpoints among the top's registers (worst
  -5.1 ps) and 56 tile inputs from the top (worst -3.3 ps).
- Hold in mode shift: up to 56 of the top's registers (worst -48.2 ps at
  SS), the ``scan_en`` paths that the top's sign-off also shows.
- Inside the tiles and between tiles every path meets, at +15.6 ps setup
  (SS) and +2.8 ps hold (FF), the figures of the tile alone.
