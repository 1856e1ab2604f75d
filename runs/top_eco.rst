Top timing and slew ECO
=======================

Run ``top_eco``: ``make top-eco TOP_DIR=build/grs_top_r3
TOP_TILE_DIR=build/grs_tile/grt_views TOP_ECO_TILE_DIR=build/grs_tile
TOP_BACK_THREADS=10``, on the routed top of ``top_route_edge``
(``5_2_droute.odb``) and the tile's final views of ``tile_eco_vt``. The
top was placed and routed on the tile's global-route views, so
``TOP_ECO_TILE_DIR`` names the final ones for the ECO alone.

Stages: ``5_3_extract`` (the routed top extracted in a session of its own,
32 s) and ``5_3_eco`` (repair, legalization, global and detailed route,
fill; 53 minutes).

.. code-block:: text

   eco: 22 nets renamed apart from their instances
   eco_before slow: setup WNS -31.2 ps, TNS -50.8 ps, hold WNS 34.5 ps, TNS 0.0 ps
   eco_before fast: setup WNS 255.3 ps, TNS 0.0 ps, hold WNS -7.1 ps, TNS -71.0 ps
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 13 buffers in 12 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 96 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 100 hold buffers.
   [INFO RSZ-0046] Found 26 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco_repaired slow: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS 34.5 ps, TNS 0.0 ps
   eco_repaired fast: setup WNS 271.4 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
   eco: 117 new or changed cells of 28794
   eco: 232 nets changed, 0 of them lost their wires
   eco: 1 violations after detailed routing
   eco: cells 22422, LVT 4973, RVT 17174, SLVT 275 (1.2%, limit 32%)

The second hold pass is the one from ``scan_en`` with ``scan_en`` freed
(``repair_shift_hold``). None of the 232 nets that the repair changed
still had a wire when the script came to remove them; what took the wires
off during the repair was not looked into, and the router routed them from
their new guides.

Detailed routing, 10 threads:

.. code-block:: text

   iteration  violations  elapsed
   0          767         18:41
   1           94         18:28
   2           77          1:36
   3 to 4       3
   5 to 11      1
   total                  46:49

The one marker left is the one of ``top_route_edge``: M3 spacing between
``VSS`` and ``net15733`` (``scan_en`` to the seam ring's registers in the
channel between tiles 5 and 6) at (938.66, 61.53) um, where the M7 strap's
via stack meets the channel's rail under a column of scan flops.

The worst setup endpoint before the ECO, ``u_tile0/scan_in[15]`` at
-31.2 ps, reads -13.0 ps in sign-off on the same database and SPEF: the ECO
reads the SDC before the SPEF, so ``at_mean_arrival`` picked its reference
register without wire parasitics, 18 ps later than sign-off's. Paths
between registers and macros are not affected; the wrap's endpoint read
-19.6 ps in both.
