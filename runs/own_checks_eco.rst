Project checks on the layouts after the ECOs
============================================

Runs: the targets named, on the final databases and netlists of
``tile_eco_vt`` and ``top_route_fix``, with the scripts of commit c3d75f7.
``make test`` on a clean clone of c3d75f7 ran ``xcheck`` (PASS, on the
RTL, unchanged since the freeze) and saw ``xcheck-bad`` and
``scan-sim-bad`` fail their damaged inputs; ``scan-sim-top-bad`` ran here.

Tile
----

.. code-block:: text

   vt: SLVT 1131 of 45137 cells, 2.51%, limit 32%
   vt: PASS
   utilization: database, standard cells 45137, 6108.9 um2, 59.22% of the core
   utilization: frozen netlist over the core 53.99%, target 54% +- 1
   utilization: PASS
   trace: 16 of 16 chains traced, 382 to 383 flops
   tb: 0 of 16 chains mismatch
   scan_shift: 18 s
   scan_shift: PASS

Top and both levels
-------------------

.. code-block:: text

   vt: SLVT 275 of 22422 cells, 1.23%, limit 32%
   vt: PASS
   channels: u_tile0 grs_tile at (5.184, 4.320) to (152.064, 77.760) um, FIRM
   channels: u_tile1 grs_tile at (162.000, 4.320) to (308.880, 77.760) um, FIRM
   channels: u_tile2 grs_tile at (318.816, 4.320) to (465.696, 77.760) um, FIRM
   channels: u_tile3 grs_tile at (475.632, 4.320) to (622.512, 77.760) um, FIRM
   channels: u_tile4 grs_tile at (632.448, 4.320) to (779.328, 77.760) um, FIRM
   channels: u_tile5 grs_tile at (789.264, 4.320) to (936.144, 77.760) um, FIRM
   channels: u_tile6 grs_tile at (946.080, 4.320) to (1092.960, 77.760) um, FIRM
   channels: u_tile7 grs_tile at (1102.896, 4.320) to (1249.776, 77.760) um, FIRM
   channels: u_tile0 to u_tile1 9.936 um
   channels: u_tile1 to u_tile2 9.936 um
   channels: u_tile2 to u_tile3 9.936 um
   channels: u_tile3 to u_tile4 9.936 um
   channels: u_tile4 to u_tile5 9.936 um
   channels: u_tile5 to u_tile6 9.936 um
   channels: u_tile6 to u_tile7 9.936 um
   channels: PASS
   trace: chain 0: 3199 flops (382 + 143 + 382 + 382 + 382 + 382 + 382 + 382 + 382), inverting
   trace: chain 15: 3208 flops (383 + 383 + 383 + 383 + 383 + 383 + 383 + 144 + 383), non-inverting
   trace: 16 of 16 chains traced, 3199 to 3208 flops
   tb: 0 of 16 chains mismatch
   scan_shift: 490 s
   scan_shift: PASS
   scan-sim-top-bad: failed as expected on 'chain 0: runs through'
   scan-sim-top-bad: failed as expected on 'scan_shift: FAIL'
   scan-sim-top-bad: the simulation failed the damaged netlist

   make ir-tiles (1.25 times the workload's power, typical corner, 0.70 V)
   instance rail    top mV   tile mV  total mV  % supply  verdict
   u_tile0  VDD      10.88      3.18     14.06      2.01  PASS
   u_tile0  VSS       5.39      2.71      8.10      1.16  PASS
   u_tile1  VDD      10.18      3.18     13.35      1.91  PASS
   u_tile1  VSS      10.75      2.70     13.45      1.92  PASS
   u_tile2  VDD       9.30      3.19     12.48      1.78  PASS
   u_tile2  VSS      12.15      2.71     14.86      2.12  PASS
   u_tile3  VDD      12.48      3.18     15.65      2.24  PASS
   u_tile3  VSS      11.69      2.71     14.40      2.06  PASS
   u_tile4  VDD      11.50      3.16     14.66      2.09  PASS
   u_tile4  VSS      11.39      2.71     14.10      2.01  PASS
   u_tile5  VDD       6.85      3.16     10.01      1.43  PASS
   u_tile5  VSS      11.49      2.70     14.19      2.03  PASS
   u_tile6  VDD       7.61      3.14     10.75      1.54  PASS
   u_tile6  VSS      10.13      2.71     12.84      1.83  PASS
   u_tile7  VDD      10.68      3.21     13.89      1.98  PASS
   u_tile7  VSS       5.50      2.71      8.21      1.17  PASS
   ir-tiles: PASS, worst 15.65 mV (2.24% of 0.70 V) at u_tile3 VDD, limit 21.00 mV, report build/ir_check/ir_tiles.rpt
