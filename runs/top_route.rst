Top detailed route
==================

Runs: ``make top-route TOP_TILE_DIR=build/grs_tile/grt_views`` on the
database of the second global route in ``top_cts``, at commit d484a0a. The
global-route views' LEF equals the routed tile's (``diff`` finds no
line), so the top's routing holds for the final tile.

Uncapped, 4 threads, stopped
----------------------------

.. code-block:: text

   Iteration   Violations   Elapsed
   0           15348        47:10
   1            2601        50:54
   2            2122        15:26
   3            1400        10:33
   4            1327         5:48

After iteration 1 the violations were on M5 and the cuts next to it:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    166      0    389      0     25      0      8      0
   EOL                  0      6      1      0     20      0    247      0      2      0      1
   Metal Spacing        0      8    246      0    200      0    450      0     78      0      1
   Short                0      2      2      0     24     13    306      0     12      0      3
   eolKeepOut           0     33      5      0    143      0    169      0     14      0      3

and after iteration 3 still mostly on M5 (EOL 226, spacing 368, short 227)
and V4 (191). The count had nearly stopped falling (1,400 to 1,327), so the
run was stopped in its fifth iteration, 3 hours 10 minutes in, and routed
again with an end iteration.

Capped, 11 threads
------------------

Run: ``make top-route TOP_BACK_THREADS=11 TOP_DROUTE_END_ITER=3``, then
``make top-final TOP_TILE_DIR=build/grs_tile/grt_views
TOP_TILE_GDS=build/grs_tile/6_final.gds``: the routed tile's GDS is merged
into each tile instance, with the identical LEF of the global-route views.

.. code-block:: text

   Iteration   Violations   Elapsed
   0           15348        17:11
   1            2601        20:59
   2            2122         7:18
   3            1400         5:23
   [INFO DRT-0267] cpu time = 08:11:31, elapsed time = 00:50:53, peak = 13493.64 (MB)
   route: 1400 violations after detailed routing
   Total wire length = 356307 um.
   Total number of vias = 288021.
   5_route: 3181 s
   final: 22 nets renamed apart from their instances
   6_final_gds: 46 s, All LEF cells have matching GDS/OAS cells

The same four iterations gave the same counts as the uncapped run. The
router's report places the violations:

.. code-block:: text

   edge    against   layer   markers
   south   supply    M5      566
   north   supply    M5      358
   north   supply    V4      191
   north   supply    M4      113
   north   supply    M6       76
   north   supply    V3/V5    44
   north   supply    M3       23
   inside  any       any      26

Almost all of them (1,374 of 1,400) lie in the outermost row at the north
and south edges, between a signal and ``VSS`` or ``VDD``, for example
``trk_out[712]`` against ``VSS`` on M5 at y = 88.31 um. The ports stand on
M5 at the M5 pitch over the tile pins. The likely cause, read from the
report and the grid script but not yet tried in a run, is the grid's
M2-to-M7 via stacks on the edge rows' rails under every M7 strap, which
leave the router no way to the ports above them. The next floorplan must
keep those stacks off the edge rows or the ports off the straps' columns;
the route then starts over from global routing.
