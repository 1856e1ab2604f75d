Top route fix
=============

Run ``top_route_fix``: ``make top-route-fix TOP_DIR=build/grs_top_r3
TOP_TILE_DIR=build/grs_tile/grt_views TOP_ECO_TILE_DIR=build/grs_tile
TOP_BACK_THREADS=5``, on the top of ``top_eco`` (``5_3_eco.odb``) and its
router report, with ``flow/top/route_fix.tcl`` of commit c3d75f7; then
``make top-final`` with the tile's GDS of ``tile_eco_vt``.

.. code-block:: text

   route_fix: 1 markers in the ECO's router report
   route_fix: Metal Spacing on M3 at (938.6640, 61.5290) - (938.6820, 61.5430), net:VSS net:net15733
   route_fix: 1 nets lose their wires: net15733
   route_fix: 0 violations after detailed routing

The router again passed over every net: 35 violations after its first
iteration (29 minutes at 5 threads, beside a sign-off run), 28 after the
second (27 minutes), 25 after the third, 2 after the fourth and fifth, and
none after the sixth; 59 minutes in all. The obstruction is removed before
the database is saved, and the final DEF has no blockage.

The picture ``runs/grs_top_layout.png`` is drawn from this run's GDS:

.. code-block:: text

   $PYTHON_EXE scripts/layout_picture.py build/grs_top/6_final.gds runs/grs_top_layout.png 1400 \
       "40=#d62728,50=#2ca02c,60=#ff7f0e,70=#1f77b4"
   layout_picture: runs/grs_top_layout.png, 1400 x 100 px, grs_top 1254.96 x 89.64 um, 10 layers
