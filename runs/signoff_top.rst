Top sign-off
============

Run ``signoff_top``: ``signoff run signoff/grs_top.toml -j 8 --record``
(signoff 1.6d) on the layout of ``top_route`` with the tile's final views
(``[vars] tile = build/grs_tile``), configuration of commit 0b13b59. The
run took 1 hour 50 minutes, most of it in drc on a loaded machine, and was
written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed, 120 s
   PASS  placement    4 of 4 items passed, 417 s
   PASS  bench        17 of 17 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  parasitics   3 of 3 items passed, 474 s
   OPEN  electrical   7 of 13 items passed, 479 s
   PASS  corners      11 of 11 items passed, 479 s
   OPEN  slack        25 of 30 items passed, 480 s
   PASS  gatesim      24 of 24 items passed, 483 s
   OPEN  equiv        5 of 6 items passed, 493 s
   PASS  grid         7 of 7 items passed, 606 s
   PASS  power        5 of 5 items passed, 942 s
   ERROR ir           0 of 2 items passed, 946 s
   PASS  macros       7 of 7 items passed, 951 s
   OPEN  lvs          5 of 7 items passed, 1769 s
   OPEN  routing      4 of 22 items passed, 2084 s
   PASS  exceptions   3 of 3 items passed, 2451 s
   PASS  clocks       13 of 13 items passed, 2452 s
   PASS  constrained  19 of 19 items passed, 2453 s
   PASS  sdc          22 of 22 items passed, 2470 s
   PASS  mutants      2 of 2 items passed, 2656 s
   OPEN  rtl          3 of 6 items passed, 2815 s
   FAIL  drc          3 of 13 items passed, 6508 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL grs_top (not signed off): 20 passed; failed: ir, drc, levels;
   open: equiv, rtl, routing, lvs, slack, electrical

Misses
------

``drc`` finds the router's edge-row violations of ``top_route`` again, and
the grid's V6 arrays:

.. code-block:: text

   fail rule/M4.S.1: 166 of 'Min. vertical spacing between M4 : 24nm' at (627.51, 88.32) in grs_top, (627.51, 88.30) in grs_top, (623.41, 88.32) in grs_top and 163 more; stock blocks have none
   fail rule/M5.AUX.3: 338 of 'M5 may not bend' at (622.94, 88.32) in grs_top, (622.97, 88.32) in grs_top, (623.04, 88.32) in grs_top and 335 more; stock blocks have none
   fail rule/M5.S.1: 54 of 'Min. horizontal spacing between M5 : 24nm' at (623.40, 88.31) in grs_top, (623.42, 88.31) in grs_top, (632.06, 88.29) in grs_top and 51 more; stock blocks have none
   fail rule/M5.S.2: 174 of 'Min. vertical spacing between M5 : 40nm' at (169.45, 0.23) in grs_top, (169.45, 0.24) in grs_top, (174.01, 0.23) in grs_top and 171 more; stock blocks have none
   fail rule/M6.S.1: 120 of 'Min. vertical spacing between M6 : 32nm' at (627.26, 88.32) in grs_top, (627.26, 88.32) in grs_top, (622.99, 88.32) in grs_top and 117 more; stock blocks have none
   fail rule/M7.AUX.3: 2 of 'M7 may not bend' at (627.52, 88.32) in grs_top, (627.55, 88.32) in grs_top; stock blocks have none
   fail rule/V3.S.2: 48 of 'Min. corner-to-corner spacing between two V3 instances—both with a 5 nm M4 end-cap : 23nm' at (622.93, 88.31) in grs_top, (622.91, 88.31) in grs_top, (623.33, 88.31) ...
   fail rule/V4.S.1-2-3: 217 of 'Min. spacing between V4 : 33nm' at (623.23, 88.31) in grs_top, (627.45, 88.31) in grs_top, (627.44, 88.31) in grs_top and 214 more; stock blocks have none
   fail rule/V5.S.1-2-3: 15 of 'Min. spacing between V5 : 33nm' at (636.14, 88.31) in grs_top, (636.14, 88.31) in grs_top, (605.87, 88.31) in grs_top and 12 more; stock blocks have none
   fail rule/V6.S.1-2-3: 70315 of 'Min. spacing between V6 : 45nm' at (623.16, 81.81) in grs_top, (623.16, 85.05) in grs_top, (623.16, 80.19) in grs_top and 70312 more; stock blocks have none ( ...

The 70,315 V6 markers lie in pdngen's M2-to-M7 via stacks, whose V6 cuts
stand 34 nm apart against the deck's 45. The next run spaces the stack's
cuts 78 nm apart (``add_pdn_connect -cut_pitch 0.078``), as the tile macro
grid's M6-to-M7 vias already were.

``ir`` could not run:

.. code-block:: text

   error drop/VDD: power.sources: ['M9', 1276.7, 65.0] lies on no wire of VDD
   error drop/VSS: power.sources: ['M9', 31.7, 85.0] lies on no wire of VSS

The bump feed points in ``signoff/grs_top.toml`` had been written from an
earlier, wider floorplan, so some lay beyond the die. They are written
again by ``make top-bumps`` from the current grid.

``levels`` fails because the tile's own run (``signoff_tile``) fails.
``equiv`` differs only at the 16 tile ``scan_in`` pins that the stitching
rewires; with those pins held at 0 in the ``[[inserted]]`` entry,
``signoff run signoff/grs_top.toml --only equiv`` on the same layout passes
(6 of 6 items).

``rtl`` leaves 97 registers of the AXI slave and configuration fan-out and
bit 1 of both responses without a match: the top's registers were named
``_NNNN_`` by synthesis and matched only by their output nets, which port
and repair buffers renamed. Synthesis now names every register after its
RTL signal, as the tile's synthesis does.

The timing, slew, LVS and routing misses are those of ``top_route``, listed
in ``signoff/pending`` with their figures.
