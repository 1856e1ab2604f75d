Top sign-off of the edge-row top
================================

Run ``signoff_top_edge``: ``signoff run signoff/grs_top.toml -j 11
--record`` (signoff 1.6d) with the configuration of commit 81200cf and the pending
rows of 10ae010, on the top of ``top_route_edge`` and the filled
tile of ``tile_eco`` (``build/grs_top`` pointed at the run's folder). It
took 65 minutes, most of it in drc, beside flat timing and the project
checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  placement    4 of 4 items passed, 218 s
   PASS  crossings    4 of 4 items passed, 260 s
   PASS  grid         7 of 7 items passed, 330 s
   PASS  bench        17 of 17 items passed, 355 s
   PASS  macros       7 of 7 items passed, 365 s
   PASS  coverage     3 of 3 items passed, 377 s
   PASS  gatesim      24 of 24 items passed, 403 s
   PASS  rtl          6 of 6 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 435 s
   PASS  corners      11 of 11 items passed, 444 s
   OPEN  electrical   11 of 13 items passed, 444 s
   OPEN  slack        27 of 30 items passed, 444 s
   PASS  power        5 of 5 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 1307 s
   PASS  ir           2 of 2 items passed, 1328 s
   OPEN  routing      5 of 6 items passed, 1492 s
   PASS  lvs          7 of 7 items passed, 1719 s
   PASS  exceptions   3 of 3 items passed, 2052 s
   PASS  clocks       13 of 13 items passed, 2052 s
   PASS  constrained  19 of 19 items passed, 2054 s
   PASS  sdc          22 of 22 items passed, 2069 s
   PASS  drc          3 of 3 items passed, 3882 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN grs_top (not signed off): 25 passed; open: routing, slack,
   electrical, levels

Open items:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst _5510_/C 0.3991 ns (at most 0.32), place14472/A 0.3954 ns (at most 0.32)
   fail slew/shift/SS: 7 pins over; worst _5510_/C 0.3991 ns (at most 0.32), place14472/A 0.3954 ns (at most 0.32)
   fail setup/func/SS: -0.019615 ns (at least 0), u_tile0/seam_w_out_valid to u_seam_ring.wrap_eastward_one_third_valid_reg/D; 2 of 8876 endpoints miss, by 0.03265 ns in all
   fail hold/func/FF: -0.007111 ns (at least 0), request_register[3]_reg/QN to u_cfg_fanout.issue_register[3]_reg/D; 32 of 8876 endpoints miss, by 0.07097 ns in all
   fail hold/shift/FF: -0.005219 ns (at least 0), request_register[3]_reg/QN to u_cfg_fanout.issue_register[3]_reg/D; 27 of 11166 endpoints miss, by 0.04126 ns in all
   fail rules/Metal_Spacing/M3: 1 in /var/cache/rila-grs/build/signoff/grs_top/routing/violations.txt: VSS and net15733 at 938.709 61.536 um
   fail grs_tile: build/signoff/grs_tile/report.json says OPEN

Against ``signoff_top``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff_top``
     - ``signoff_top_edge``
   * - drc
     - 70,315 V6 markers in the grid, 1,134 at the edge rows
     - pass (227 of 1,134 windows)
   * - routing
     - 1,400 router violations
     - 1 (M3 spacing, channel between tiles 5 and 6)
   * - lvs
     - short of VSS to clk, rst_n and s_axi_bready; 16 untapped wells
     - pass
   * - equiv, rtl
     - tile scan pins; 97 unmatched registers
     - pass, pass
   * - ir
     - could not run (feed points off the die)
     - pass, 0.96% on VDD, 0.91% on VSS
   * - setup at SS
     - -50.4 ps, 1 endpoint
     - -19.6 ps, 2 endpoints
   * - hold at FF, func
     - -4.8 ps, 18 endpoints
     - -7.1 ps, 32 endpoints
   * - hold, shift
     - -38.8 ps at SS, -36.1 ps at FF
     - pass at SS and TT, -5.2 ps at FF
   * - slew
     - 13 pins at SS, worst 0.431 ns
     - 7 pins at SS, worst 0.399 ns
   * - levels
     - the tile's run FAIL
     - the tile's run OPEN

The remaining timing and slew misses are within 20 ps of setup and 8 ps
of hold. They need a repair on the routed top with extracted parasitics,
since the margins at global routing did not carry through detailed
routing (run ``top_route_edge``). ``levels`` follows the tile's open slew
item.
