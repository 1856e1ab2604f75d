Tile sign-off after fill
========================

Run ``signoff_tile_fill``: ``signoff run signoff/grs_tile.toml -j 6
--record`` (signoff 1.6d) at commit 81200cf, on the tile of ``tile_route``
with the fill of ``tile_eco`` (keep-outs removed, then fillers) and the
twelve bench runs of ``mutants_tile``. It took 43 minutes beside the top's
detailed route.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  equiv        5 of 5 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 402 s
   OPEN  electrical   11 of 13 items passed, 402 s
   PASS  corners      11 of 11 items passed, 404 s
   PASS  slack        30 of 30 items passed, 405 s
   PASS  crossings    4 of 4 items passed, 963 s
   PASS  rtl          6 of 6 items passed, 1513 s
   PASS  coverage     3 of 3 items passed, 1564 s
   PASS  routing      6 of 6 items passed, 1700 s
   PASS  exceptions   3 of 3 items passed, 1742 s
   PASS  clocks       10 of 10 items passed, 1743 s
   PASS  constrained  19 of 19 items passed, 1743 s
   PASS  sdc          20 of 20 items passed, 1745 s
   PASS  bench        15 of 15 items passed, 2378 s
   PASS  gatesim      24 of 24 items passed, 2390 s
   PASS  power        3 of 3 items passed, 2425 s
   PASS  drc          3 of 3 items passed, 2455 s
   PASS  mutants      2 of 2 items passed, 2532 s
   PASS  ir           2 of 2 items passed, 2565 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN grs_tile (not signed off): 25 passed; open: electrical

Against ``signoff_tile``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff_tile``
     - ``signoff_tile_fill``
   * - lvs wells
     - 2 n-well pieces without a tap
     - pass
   * - mutants, all and control
     - 66.7% and 55%
     - 100% and 90%
   * - coverage, lines and branches
     - 96.7% and 92.3%
     - 100% and 100%
   * - setup at SS, hold at FF
     - +15.4 ps, +1.5 ps
     - +15.4 ps, +1.5 ps
   * - slew at FF
     - 5 pins, worst 0.3235 ns
     - 5 pins, worst 0.3235 ns
   * - static IR drop
     - 0.31%
     - 0.31% (2.16 mV)

Fill moved no wire, so timing, slew and drop are unchanged. The one open
item is the slew of ``u_sorter_merge/place3135``'s far loads, listed in
``signoff/pending`` (see ``tile_eco``).
