Top sign-off
============

Run: ``signoff run signoff/grs_top.toml -j 8 --record`` (signoff 1.6d) on
the layout of ``top_route`` with the tile's final views (``[vars] tile =
build/grs_tile``), commit 4731f92's configuration but for the three
``[[inserted]]`` and ``[[allow]]`` entries, which were added while it ran.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  design       14 of 14 items passed, 76 s
   FAIL  structure    4 of 6 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   FAIL  equiv        4 of 6 items passed, 189 s
   PASS  placement    4 of 4 items passed, 380 s
   PASS  bench        17 of 17 items passed, 509 s
   PASS  crossings    4 of 4 items passed, 521 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  gatesim      24 of 24 items passed, 565 s
   PASS  grid         7 of 7 items passed, 623 s
   PASS  parasitics   3 of 3 items passed, 651 s
   PASS  corners      11 of 11 items passed, 652 s
   FAIL  electrical   7 of 13 items passed, 656 s
   FAIL  slack        25 of 30 items passed, 657 s
   PASS  macros       7 of 7 items passed, 659 s
   PASS  power        5 of 5 items passed, 661 s
   FAIL  rtl          4 of 6 items passed, 1222 s
   FAIL  lvs          5 of 7 items passed, 1664 s
   FAIL  routing      4 of 22 items passed, 1906 s
   PASS  exceptions   3 of 3 items passed, 2047 s
   PASS  clocks       13 of 13 items passed, 2047 s
   PASS  constrained  19 of 19 items passed, 2048 s
   PASS  sdc          22 of 22 items passed, 2062 s
   PASS  mutants      2 of 2 items passed, 2240 s

   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   fail registers: 2290 of 2290 registers' next states differ from the synthesised netlist: s_axi_rdata[21], s_axi_rdata[22], s_axi_rdata[23], s_axi_rdata[24], s_axi_rdata[25] and 2285 more
   fail macros: 16 of 5296 macro inputs differ from the synthesised netlist: u_tile7/scan_in[15], u_tile6/scan_in[12], u_tile6/scan_in[13], u_tile6/scan_in[14], u_tile5/scan_in[10] and 11 more
   fail slew/func/SS: 13 pins over; worst _4057_/Y 0.4314 ns (at most 0.32), place13251/Y 0.3706 ns (at most 0.32)
   fail slew/func/TT: 4 pins over; worst _4557_/A 0.3428 ns (at most 0.32), _6609_/D 0.3308 ns (at most 0.32)
   fail slew/func/FF: 2 pins over; worst _4557_/A 0.3366 ns (at most 0.32), _5855_/A 0.3209 ns (at most 0.32)
   fail slew/shift/SS: 13 pins over; worst _4057_/Y 0.4314 ns (at most 0.32), place13251/Y 0.3706 ns (at most 0.32)
   fail slew/shift/TT: 4 pins over; worst _4557_/A 0.3428 ns (at most 0.32), _6609_/D 0.3308 ns (at most 0.32)
   fail slew/shift/FF: 2 pins over; worst _4557_/A 0.3366 ns (at most 0.32), _5855_/A 0.3209 ns (at most 0.32)
   fail setup/func/SS: -0.050408 ns (at least 0), u_tile0/seam_w_out_valid to _8045_/D; 1 of 8876 endpoints miss, by 0.05041 ns in all
   fail hold/func/FF: -0.004848 ns (at least 0), _6353_/QN to _6041_/D; 18 of 8876 endpoints miss, by 0.0415 ns in all
   fail hold/shift/SS: -0.038838 ns (at least 0), scan_en to _5930_/SE; 37 of 11166 endpoints miss, by 1.183 ns in all
   fail hold/shift/TT: -0.033754 ns (at least 0), scan_en to _5936_/SE; 37 of 11166 endpoints miss, by 0.9811 ns in all
   fail hold/shift/FF: -0.036052 ns (at least 0), scan_en to _5936_/SE; 55 of 11166 endpoints miss, by 0.962 ns in all
   fail registers: 1808 of 1832 registers' next states differ from the RTL: s_axi_arready, s_axi_awready, s_axi_rvalid, s_axi_rdata[0], s_axi_rdata[5] and 1803 more
   fail macros: 25 of 5296 macro inputs differ from the RTL: u_tile7/scan_in[15], u_tile6/scan_in[13], u_tile6/scan_in[14], u_tile5/scan_in[10], u_tile5/scan_in[11] and 20 more
   fail wells: 16 n-wells reach no tap (fill every row): 489.456,76.41 um, 332.64,76.41 um, 959.904,76.41 um, 803.088,76.41 um, 803.088,5.67 um and 11 more
   fail shorts: 1 shorts: VSS to clk to rst_n to s_axi_bready
   fail rules/Lef58CutSpacingTable/V3: 31 in build/signoff/grs_top/routing/violations.txt: VSS and clk at 627.560 88.311 um, VSS and s_axi_wdata[8] at 623.302 88.311 um, VSS and s_axi_wdata[8] at 623.327 88.311 um and 28 more
   fail rules/Lef58CutSpacingTable/V4: 191 in build/signoff/grs_top/routing/violations.txt: VSS and clk at 627.445 88.311 um, VSS and clk at 627.474 88.311 um, VSS and s_axi_wdata[4] at 623.414 88.311 um and 188 more
   fail rules/Lef58CutSpacingTable/V5: 14 in build/signoff/grs_top/routing/violations.txt: VSS and trk_out[1026] at 636.138 88.313 um, VSS and trk_out[1049] at 649.074 88.313 um, VSS and trk_out[1096] at 674.994 88.313 um and 11 more
   fail rules/Lef58CutSpacingTable/V6: 2 in build/signoff/grs_top/routing/violations.txt: VSS and scan_clk at 627.524 88.313 um, VSS and scan_clk at 627.558 88.313 um
   fail rules/Lef58EolKeepOut/M3: 2 in build/signoff/grs_top/routing/violations.txt: VSS and net2155 at 622.904 84.486 um, VSS and s_axi_wstrb[3] at 622.904 88.311 um
   fail rules/Lef58EolKeepOut/M4: 14 in build/signoff/grs_top/routing/violations.txt: VSS and s_axi_bready at 622.905 88.311 um, VSS and s_axi_wdata[4] at 623.414 88.311 um, VSS and s_axi_wstrb[3] at 622.901 88.311 um and 11 more
   fail rules/Lef58EolKeepOut/M5: 104 in build/signoff/grs_top/routing/violations.txt: VSS and s_axi_wdata[4] at 623.414 88.286 um, VSS and s_axi_wdata[4] at 623.414 88.309 um, VSS and s_axi_wdata[4] at 623.414 88.313 um and 101 more
   fail rules/Lef58EolKeepOut/M6: 2 in build/signoff/grs_top/routing/violations.txt: VSS and s_axi_wstrb[2] at 632.054 88.319 um, VSS and trk_out[1689] at 1033.816 88.319 um
   fail rules/Lef58SpacingEndOfLine/M5: 226 in build/signoff/grs_top/routing/violations.txt: VSS and trk_in[1005] at 610.092 0.235 um, VSS and trk_in[1013] at 614.652 0.235 um, VSS and trk_in[1020] at 618.780 0.235 um and 223 more
   fail rules/Metal_Spacing/M3: 33 in build/signoff/grs_top/routing/violations.txt: VSS and clk at 627.561 88.311 um, VSS and net15637 at 316.341 66.126 um, VSS and net15637 at 316.449 53.754 um and 30 more
   fail rules/Metal_Spacing/M4: 105 in build/signoff/grs_top/routing/violations.txt: VSS and clk at 627.513 88.311 um, VSS and s_axi_bready at 622.905 88.311 um, VSS and s_axi_wdata[4] at 623.414 88.311 um and 102 more
   fail rules/Metal_Spacing/M5: 368 in build/signoff/grs_top/routing/violations.txt: VSS and s_axi_bready at 622.894 88.313 um, VSS and s_axi_bresp[0] at 632.054 88.290 um, VSS and s_axi_wdata[4] at 623.414 88.313 um and 365 more

   (no verdict yet: drc, ir, levels, goals, faults and record were still
   running, 51 minutes in, when this record was written)

Figures
-------

.. code-block:: text

   report.json is written at the run's end, which this record does not
   reach; the figures above are those that the finished checks printed

Checks run again with the entries added
---------------------------------------

``signoff run signoff/grs_top.toml --only structure,equiv,rtl -j 3 --out
build/signoff_top_logic``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 60 s
   FAIL  equiv        5 of 6 items passed, 71 s
         fail macros: 16 of 5296 macro inputs differ from the synthesised netlist: u_tile7/scan_in[15], ...
   FAIL  rtl          3 of 6 items passed, 105 s
         fail outputs: 2 of 2425 outputs differ from the RTL: s_axi_bresp[1], s_axi_rresp[1]
         fail registers: 97 of 2202 registers' next states differ from the RTL: s_axi_arready, ...
         fail macros: 25 of 5296 macro inputs differ from the RTL: u_tile7/scan_in[15], ...

With the scan ports listed, the registers' next states equal the
synthesized netlist's. What stays: the tile ``scan_in`` pins that the
stitching rewires, and in ``rtl`` 97 registers of the AXI slave and bit 1
of both responses, with ``u_tile7``'s ``cfg_write``, ``frame_start`` and
``rst_n`` unmatched as cut points; not yet analysed.

Misses
------

Every failing item stands in ``signoff/pending``. The routing and LVS
shorts are the router's 1,400 violations of ``top_route``, all but 26 of
them at the north and south edge rows against ``VSS`` or ``VDD``. The
wells are the tile's own miss, in each of the eight instances. ``levels``
fails while the tile's own run fails.
