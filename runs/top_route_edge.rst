Top route with the rows off the die edge
========================================

Run ``top_route_edge``: the top from synthesis to GDS at commit 9346723
(``TOP_DIR=build/grs_top_r3``), on the tile's global-route views, with the
routed tile's GDS merged at the end:

.. code-block:: text

   make top-synth top-floorplan top-pins top-pdn top-place top-cts top-grt TOP_TILE_DIR=build/grs_tile/grt_views
   make top-route TOP_TILE_DIR=build/grs_tile/grt_views TOP_BACK_THREADS=10
   make top-final TOP_TILE_DIR=build/grs_tile/grt_views TOP_TILE_GDS=build/grs_tile/6_final.gds

Changes from ``top_route``
--------------------------

- The rows stop 1.08 um inside the die at the north and south edges
  (die 1,254.96 x 89.64 um, from 88.56 um tall), so that a port over an M7
  strap can turn aside before the first rail's via stack.
- The grid's M2-to-M7 stacks space their cuts 78 nm apart, against
  pdngen's 66 nm, which left V6 cuts 34 nm apart (``signoff_top``).
- Repair keeps a 25 ps setup and a 12 ps hold margin after the tree and at
  global routing, global routing's repair keeps 20% slew and capacitance
  margins, and a second hold pass times ``scan_en`` against the registers'
  mean ``clk`` arrival.
- Synthesis names the top's registers after their RTL signals.

A run with the first three changes but not the fourth (``grs_top_r2``) was
stopped in its second routing iteration once this one was started.

Results
-------

.. code-block:: text

   placement: 14594 top cells without taps, 8 tiles
   cts slow: top's clk registers from 505.5 to 544.0 ps
   [INFO RSZ-0032] Inserted 7234 hold buffers.
   repaired slow: setup WNS 19.0 ps, TNS 0.0 ps, hold WNS 36.1 ps, TNS 0.0 ps
   repaired fast: setup WNS 263.6 ps, TNS 0.0 ps, hold WNS 9.8 ps, TNS 0.0 ps
   global_route: cells 22306, LVT 4972, RVT 17061, SLVT 273 (1.2%, limit 32%)
   Total          3258313        616524           18.92%             0 /  0 /  0

The detailed route, at 10 threads beside other runs:

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``top_route``
     - ``top_route_edge``
     - Elapsed
   * - 0
     - 15,348
     - 13,945
     - 25:00
   * - 1
     - 2,601
     - 1,453
     - 32:10
   * - 2
     - 2,122
     - 1,036
     - 11:48
   * - 3
     - 1,400
     - 22
     - 4:26
   * - 4 to 6
     - (stopped)
     - 13, 12, 12
     - 2:15
   * - 7 to 11
     - 
     - 1
     - 25:00

.. code-block:: text

   route: 1 violations after detailed routing
   violation type: Metal Spacing
     srcs: net:VSS net:net15733
     bbox = (938.7000, 61.5290) - (938.7180, 61.5430) on Layer M3
   Total wire length = 360839 um.
   Total number of vias = 288561.

The edge rows are clean. The one violation left lies in the channel between
tiles 5 and 6, an M3 wire against a rail's via stack.

Timing on the routed top, in an OpenROAD session run by hand outside the
flow, with the func and shift SDCs, the tile's final views and the final
SPEF at both corners:

.. code-block:: text

   final slow: setup WNS -31.2 ps, TNS -50.8 ps, hold WNS 34.5 ps, TNS 0.0 ps
   final fast: setup WNS 255.3 ps, TNS 0.0 ps, hold WNS -7.1 ps, TNS -71.0 ps
   final fast (shift): hold WNS -5.2 ps, TNS -56.2 ps
   _5510_/C                              320.00  399.12  -79.12 (VIOLATED)

Sign-off (run ``signoff_top_edge``) finds -19.6 ps of setup at SS, on
the path from tile 0 into the eastward wrap's first register, -7.1 ps of
hold at FF on 32 endpoints, -5.2 ps in mode shift at FF, and 7 pins over
the slew limit at SS. The hand session's worst setup path, from
``core_rst_n_reg`` to ``s_axi_rdata[24]_reg`` at -31.2 ps, is not among
sign-off's misses; the difference between the two was not analysed.

Against ``top_route`` the shift-mode hold from ``scan_en`` improved from
-38.8 to -5.2 ps and the wrap path from tile 0 from -50.4 to -19.6 ps,
but setup lost about 40 ps from global routing to the routed top, hold at
FF 17 ps, and slew reached 0.399 ns. The margins at global routing do not
carry through detailed routing; the remaining misses need a repair on the
routed database with extracted parasitics.
