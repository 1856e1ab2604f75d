Top slew repair after re-timing, and the top's hold ECO
========================================================

Run ``top_hold_eco``: the flow files of commit cb67950 in the working
checkout, ``build/`` a link to an empty folder, at the thread counts that
the make files pin. The tile ran to its final views (``make tile-final
tile-views handoff-tile``) beside the top. The top's re-timing, ECO and
hold ECO read the tile's committed views under ``views/`` (from run
``signoff_f007a33``) through ``TOP_ECO_TILE_DIR``, so that the top could
be routed before this tile was; sign-off's timing below read the tile's
views from this run's own tile. The top's stages ran beside the tile's
detailed route, and their times are longer than alone.

.. code-block:: text

   5_1_grt: 479 s         5_3_route_fix: 2 s (0 markers)
   5_2_retime: 1380 s     5_4_extract: 23 s
   5_3_droute: 2384 s     5_4_eco: 89 s
   5_5_hold: 1811 s       6_final: 42 s, 6_final_gds: 34 s

Why
---

The whole run ``signoff_fdfbaa3`` failed at the top on four pins over the
slew limit at SS (worst ``place17621/A``, 329 ps against 320) and on hold
at FF (-24.5 ps, 66 endpoints, ``request_wdata[14]_reg`` in ``axi_clk`` to
``u_cfg_fanout.issue_wdata[14]_reg`` in ``clk``); flat timing missed hold
at FF by up to 18.9 ps from the tiles' outputs into the top. The re-timing
stage's estimate had +20.0 ps on the ``axi_clk`` path; only the extracted
wires show how far the routed clocks move apart, and the tile's fast view
reads each output's hold 10 to 24 ps later than flat timing (run
``flat_timing_table``).

Slew
----

The re-timing stage repaired slew before its hold buffers, its tie cells
and legalization. It now repairs again on the final global routes:

.. code-block:: text

   retime_legal slow: 10 pins over their slew limit, 10 of them tile inputs
   [INFO RSZ-0034] Found 109 slew violations.
   retime slow: 11 pins over their slew limit, 11 of them tile inputs
   retime: worst slew slack -5.4 ps against a limit of 30.0 ps

After the route and extraction one pin was still over (the ECO's report):

.. code-block:: text

   eco: cfg_wdata[226]_reg/D slew 337.34 ps, limit 320.00 ps

Its net runs 155 um from ``place16387`` (``BUFx5_ASAP7_75t_SL`` at
x = 992 um, output slew 88 ps) to the flop at x = 1,147 um, with 43.3 fF
of wire: the slew comes from the wire, and ``repair_design`` on the
extraction left it (worst slew slack -17.3 ps before and after). The hold
ECO now puts a ``BUFx4_ASAP7_75t_R`` halfway along the wire of each input
pin still within 5% of its limit:

.. code-block:: text

   hold_eco: cfg_wdata[226]_reg/D slew 337.34 ps, limit 320.00 ps: buffer slew_eco0 at (1069.1, 79.0)

Hold
----

The hold ECO (``flow/top/hold_eco.tcl``) reads the extraction of the
routed top, repairs hold at FF to 10 ps with the tiles' delays to their
outputs taken early by 0.85 in that session only, locks every cell that
was there before, legalizes the new ones, takes the wires off every net on
them and routes those nets again. Endpoints below 10 ps at FF before it:

.. code-block:: text

   hold_eco_before fast: setup WNS 225.8 ps, TNS 0.0 ps, hold WNS -10.0 ps, TNS -115.6 ps
   hold_eco_before: tile_to_top     37 endpoints below 10.0 ps of hold at FF, worst -2.8 ps
   hold_eco_before: top             57 endpoints below 10.0 ps of hold at FF, worst -10.0 ps
   hold_eco_before: top_to_tile     24 endpoints below 10.0 ps of hold at FF, worst 8.4 ps
   [INFO RSZ-0046] Found 118 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 158 hold buffers.
   hold_eco: 170 cells added, 0 resized
   hold_eco: 335 nets to route again
   hold_eco: 0 violations after detailed routing

The detailed route of the 335 nets took 24 min 37 s at 12 threads, most
of it in the router's first two iterations over the whole die (11 min 30 s
and 10 min). The result was extracted again in a session of its own
(``flow/common/extract.tcl``) and timed with the same views and derate
(an OpenROAD script outside the repository):

.. code-block:: text

   post slow: setup WNS 6.0 ps, TNS 0.0 ps, hold WNS 45.2 ps, TNS 0.0 ps
   post fast: setup WNS 224.9 ps, TNS 0.0 ps, hold WNS 10.2 ps, TNS 0.0 ps

and no pin over its slew limit at SS or FF.

Sign-off
--------

``signoff run signoff/grs_top.toml -j 4 --only equiv,electrical,slack,gatesim
--out build/signoff_dev_top`` on this run's final top (so no sign-off):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 375 s
   PASS  electrical   13 of 13 items passed, 860 s
   PASS  slack        30 of 30 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 927 s
   figures: period_ns=0.94118 setup_slack_ns=0.004966 hold_slack_ns=0.009383

So the tree stage's fix of commit ff69a78 holds on a route: the final
netlist equals the synthesis, and the four gate-level tests that read the
return band pass. The other checks of sign-off were not run on this
database.

Flat timing
-----------

``make flat-timing`` on this run's final netlists and SPEF of both
levels (``build/flat_timing/summary.txt``), worst slack in ps:

.. code-block:: text

   mode   corner group           setup wns  setup tns  fails   hold wns   hold tns  fails
   func   slow  tile_to_top          46.0        0.0      0       55.7        0.0      0
   func   slow  top                  70.6        0.0      0       45.2        0.0      0
   func   slow  top_to_tile          15.0        0.0      0       56.3        0.0      0
   func   fast  tile                392.6        0.0      0        6.1        0.0      0
   func   fast  tile_to_top         265.2        0.0      0       15.0        0.0      0
   func   fast  top                 297.7        0.0      0        9.7        0.0      0
   func   fast  top_to_tile         231.2        0.0      0        3.6        0.0      0
   shift  fast  top                6276.6        0.0      0        5.6        0.0      0
   shift  fast  top_to_tile        6029.0        0.0      0        3.2        0.0      0
   flat_timing: 4 of 4 runs passed, summary build/flat_timing/summary.txt
   flat_timing: PASS

Against ``signoff_fdfbaa3`` (hold at FF in func: tile_to_top -18.9 ps,
top -23.8 ps, top_to_tile -0.4 ps), every group now meets. The log
names no path; the path that sets the +15.0 ps of setup at SS into the
tiles was not read.

Whole sign-off on this database, not finished
---------------------------------------------

``signoff run signoff/grs_top.toml -j 4 --out build/signoff_dev_full``
on the same final top, at low priority beside the whole run
``signoff_cb67950``. It was stopped with the session, in the deck's DRC
windows, before ``mutants``, ``drc``, ``levels``, ``goals``, ``faults``
and ``record`` had reported. The checks that reported:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed, 119 s
   PASS  placement    4 of 4 items passed, 224 s
   PASS  grid         7 of 7 items passed, 610 s
   PASS  macros       7 of 7 items passed, 762 s
   PASS  parasitics   3 of 3 items passed, 843 s
   PASS  electrical   13 of 13 items passed, 847 s
   PASS  slack        30 of 30 items passed, 847 s
   PASS  corners      11 of 11 items passed, 851 s
   PASS  power        5 of 5 items passed, 951 s
   PASS  lvs          7 of 7 items passed, 1239 s
   PASS  coverage     3 of 3 items passed, 1258 s
   PASS  bench        17 of 17 items passed, 1419 s
   PASS  ir           2 of 2 items passed, 1829 s
   PASS  routing      6 of 6 items passed, 1881 s
   PASS  exceptions   3 of 3 items passed, 2537 s
   PASS  clocks       13 of 13 items passed, 2537 s
   PASS  constrained  19 of 19 items passed, 2539 s
   PASS  gatesim      24 of 24 items passed, 2549 s
   PASS  sdc          22 of 22 items passed, 2555 s
   PASS  rtl          6 of 6 items passed, 2721 s

This is not a sign-off: the run did not end, and the top's re-timing and
ECOs read the committed tile views rather than this run's.
