Project checks on the final layouts
===================================

Runs: the targets named, on the final databases and netlists of
``tile_route`` and ``top_route`` (commit d484a0a and later, flow scripts
only). Each check's failing case was last seen to fail in CI or by hand at
commit 1ea7ffe; ``make test`` runs ``xcheck-bad`` and ``scan-sim-bad``.

Tile
----

.. code-block:: text

   make check-vt-tile
   vt: SLVT 1130 of 45137 cells, 2.50%, limit 32%
   vt: PASS

   make check-utilization
   utilization: database, standard cells 45137, 6108.9 um2, 59.22% of the core
   utilization: frozen netlist over the core 53.99%, target 54% +- 1
   utilization: PASS

   make scan-sim-tile
   trace: 16 of 16 chains traced, 382 to 383 flops
   tb: 0 of 16 chains mismatch
   scan_shift: 20 s
   scan_shift: PASS

   make xcheck
   xcheck: simulated in 38 s
   xcheck: 2 runs, 0 failed
   xcheck: PASS

Top and both levels
-------------------

.. code-block:: text

   make check-vt-top
   vt: SLVT 254 of 20054 cells, 1.27%, limit 32%
   vt: PASS

   make check-channels
   channels: u_tile0 to u_tile1 9.936 um
   channels: u_tile1 to u_tile2 9.936 um
   channels: u_tile2 to u_tile3 9.936 um
   channels: u_tile3 to u_tile4 9.936 um
   channels: u_tile4 to u_tile5 9.936 um
   channels: u_tile5 to u_tile6 9.936 um
   channels: u_tile6 to u_tile7 9.936 um
   channels: PASS

   make scan-sim-top
   trace: chain 0: 3199 flops (382 + 143 + 382 + 382 + 382 + 382 + 382 + 382 + 382), inverting
   trace: chain 15: 3208 flops (383 + 383 + 383 + 383 + 383 + 383 + 383 + 144 + 383), non-inverting
   trace: 16 of 16 chains traced, 3199 to 3208 flops
   tb: 0 of 16 chains mismatch
   scan_shift: 631 s
   scan_shift: PASS

   make ir-tiles (1.25 times the workload's power, typical corner, 0.70 V)
   instance rail    top mV   tile mV  total mV  % supply  verdict
   --------------------------------------------------------------
   u_tile0  VDD      11.80      3.18     14.98      2.14  PASS
   u_tile0  VSS       4.52      2.71      7.23      1.03  PASS
   u_tile1  VDD      10.64      3.18     13.81      1.97  PASS
   u_tile1  VSS      10.04      2.70     12.74      1.82  PASS
   u_tile2  VDD      10.05      3.19     13.23      1.89  PASS
   u_tile2  VSS      11.77      2.71     14.48      2.07  PASS
   u_tile3  VDD      13.02      3.18     16.20      2.31  PASS
   u_tile3  VSS      11.09      2.71     13.81      1.97  PASS
   u_tile4  VDD      11.92      3.16     15.08      2.15  PASS
   u_tile4  VSS      10.79      2.71     13.50      1.93  PASS
   u_tile5  VDD       7.99      3.16     11.15      1.59  PASS
   u_tile5  VSS      11.09      2.70     13.79      1.97  PASS
   u_tile6  VDD       8.12      3.14     11.26      1.61  PASS
   u_tile6  VSS       9.32      2.71     12.04      1.72  PASS
   u_tile7  VDD      11.62      3.21     14.83      2.12  PASS
   u_tile7  VSS       4.70      2.71      7.42      1.06  PASS
   ir-tiles: PASS, worst 16.20 mV (2.31% of 0.70 V) at u_tile3 VDD, limit 21.00 mV

   make flat-timing: FAIL (record flat_timing)

``scan-sim-top`` first failed on every chain: its trace wanted the top's
share of each chain ahead of tile 0, while the stitching puts strip ``k``
on the link between the two tiles it lies between, as the integration
notes say. The trace now asks for tiles 0 to 7 in order with one share of
the top's registers anywhere along the chain. That rule has no damaged
case of its own yet; ``scan-sim-bad`` covers the tile's rules. The shift
itself matched on all 16 chains in both runs.

The IR figures are estimates from placement parasitics and the workload's
activity, fed from the bumps; the tile's share (about 3.2 mV, 0.45%) is
within its 0.6%, and every instance and rail within 3%.

Top of ``top_route_edge``
-------------------------

The same checks on the top of ``top_route_edge`` (commit 9346723) with the
filled tile of ``tile_eco``, run beside the top's sign-off run:

.. code-block:: text

   make check-vt-top
   vt: SLVT 273 of 22306 cells, 1.22%, limit 32%
   vt: PASS

   make check-channels
   channels: u_tile0 to u_tile1 9.936 um (each of the seven channels)
   channels: PASS

   make scan-sim-top
   trace: 16 of 16 chains traced, 3199 to 3208 flops
   tb: 0 of 16 chains mismatch
   scan_shift: PASS

   make scan-sim-top-bad
   bad: tiles 2 and 3 swapped on chain 0
   trace: FAIL chain 0: runs through tile0 top tile1 tile3 tile2 tile4 tile5 tile6 tile7, not tiles 0 to 7 in order with one share of the top's registers
   scan-sim-top-bad: the simulation failed the damaged netlist

   make ir-tiles
   u_tile3  VDD      12.48      3.18     15.65      2.24  PASS
   ir-tiles: PASS, worst 15.65 mV (2.24% of 0.70 V) at u_tile3 VDD, limit 21.00 mV

``scan-sim-top-bad`` ran on the top of ``top_route``. The top's registers
now carry their RTL names, so the IR check's activity reaches 2,288 of
them (``ir-top VDD: activity on 4222 input ports and 2288 register and
clock-gate outputs``); the report's note, which said otherwise, was
corrected after this run.
