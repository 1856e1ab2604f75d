Tile sign-off after the slew ECO
================================

Run ``signoff_tile_vt``: ``signoff run signoff/grs_tile.toml -j 5
--record`` (signoff 1.6d) on the tile of ``tile_eco_vt`` (the routed tile of
``tile_route``, the threshold-voltage swap, fill, final stage and views),
with the two tile slew rows taken out of ``signoff/pending``. It took 35
minutes beside the top's ECO route.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  equiv        5 of 5 items passed, 338 s
   PASS  electrical   13 of 13 items passed, 433 s
   PASS  parasitics   3 of 3 items passed, 433 s
   PASS  corners      11 of 11 items passed, 435 s
   PASS  slack        30 of 30 items passed, 435 s
   PASS  routing      6 of 6 items passed, 1195 s
   PASS  coverage     3 of 3 items passed, 1213 s
   PASS  bench        15 of 15 items passed, 1214 s
   PASS  crossings    4 of 4 items passed, 1232 s
   PASS  power        3 of 3 items passed, 1391 s
   PASS  rtl          6 of 6 items passed, 1633 s
   PASS  ir           2 of 2 items passed, 1679 s
   PASS  exceptions   3 of 3 items passed, 1743 s
   PASS  constrained  19 of 19 items passed, 1745 s
   PASS  clocks       10 of 10 items passed, 1745 s
   PASS  sdc          20 of 20 items passed, 1747 s
   PASS  gatesim      24 of 24 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 2029 s
   PASS  mutants      2 of 2 items passed, 2079 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grs_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Worst slew against the 0.32 ns limit, from the run's ``max_slew.rpt``:

.. code-block:: text

   func  FF: u_sorter_merge/_22315_/A                0.320000    0.318418    0.001582 (MET)
   func  SS: u_tile_regs.read_data[3]_reg/SE         0.320000    0.316012    0.003988 (MET)
   shift FF: u_sorter_merge/_22315_/A                0.320000    0.318418    0.001582 (MET)
   shift SS: u_tile_regs.read_data[3]_reg/SE         0.320000    0.316012    0.003988 (MET)

Figures (``runs/signoff.csv``): setup slack +15.4 ps at SS, hold slack
+1.5 ps at FF, 31,844 timed endpoints, 45,137 cells, cell area
6,108.9 um2, 17.44 mW. Against ``signoff_tile_fill`` only ``electrical``
changed, from OPEN (5 pins over the slew limit at FF, worst 0.3235 ns) to
PASS (worst 0.3184 ns); the power figure moved by 0.1 uW.

The worst slew passes by 1.6 ps at FF, and ``scan_en``'s branch to the
register block by 4.0 ps at SS. Both are thin; a tile routed again would
want the sorter's widest buffer split before routing.
