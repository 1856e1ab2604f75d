Tile detailed route
===================

Run: ``make tile-cts tile-grt tile-route TILE_BACK_THREADS=11`` from a
clean ``build/`` at commit d484a0a (the RTL of the freeze, 1ea7ffe), on
the tile of ``tile_place``. The stages before it (synthesis to global
route) took 20 minutes; every figure up to global route equals that of
``tile_cts``, to the picosecond.

Global route
------------

.. code-block:: text

   4_cts: 224 s
   cts slow: setup WNS -0.8 ps, TNS -0.8 ps, hold WNS 15.8 ps, TNS 0.0 ps
   cts fast: setup WNS 328.8 ps, TNS 0.0 ps, hold WNS 5.8 ps, TNS 0.0 ps
   cts slow: mean clock arrival 203.6 ps
   global_route slow: setup WNS -191.7 ps, TNS -8470.4 ps, hold WNS 10.9 ps, TNS 0.0 ps
   global_route fast: setup WNS 260.4 ps, TNS 0.0 ps, hold WNS -7.5 ps, TNS -21.6 ps
   repaired slow: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS 18.5 ps, TNS 0.0 ps
   repaired fast: setup WNS 327.5 ps, TNS 0.0 ps, hold WNS 5.5 ps, TNS 0.0 ps

The views written from this database (``make tile-grt-views``, one corner
a session) give a mean arrival of 161.9 ps at SS and 114.0 ps at FF inside
the tile; the top was placed and routed on them.

Detailed route
--------------

.. code-block:: text

   Iteration                 Violations   Elapsed
   0                         13709        23:40
   1                          2671        45:15
   2                          1749        42:52
   3                           131        25:18
   4                            18        11:34
   5 (guides tiles)              14         9:41
   6 (guides tiles)               9        10:30
   7 (guides tiles)               9        10:12
   8 (stubborn tiles)            0        16:30

   [INFO DRT-0267] cpu time = 25:42:55, elapsed time = 03:15:40, peak = 16757.93 (MB)
   Total wire length = 288385 um.
   Total number of vias = 476283.
   route: 0 violations after detailed routing
   Design area 6144 um^2 60% utilization.
   5_route: 11983 s

Iteration 0's violations were spread over M2 to M5, most of them
end-of-line keep-out and spacing on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    233      0    144      0      9      0
   EOL                  0    375      0    182      0    141      0     13      0      3
   Metal Spacing      305    296      0    957      0    564      0    169      0     11
   Recheck             17   2047      0   1458      0    569      0     84      0      5
   Short                0    794     32    608     23    544     31    118      1     11
   eolKeepOut           0   2469      0    620      0    792      0     72      0     12

From iteration 5 on the router works tile by tile, on one or a few
threads, about ten minutes an iteration, for the last ten or so
violations. The route took 3 hours 20 minutes, against about 20 minutes
for every stage before it; the router's first three iterations are most
of it. The 6,144 um2 after fill and repair is 60% of the core, against
53.99% at the floorplan.
