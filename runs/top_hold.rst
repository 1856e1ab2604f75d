Top hold buffers
================

Run ``top_hold``: the top's tree and global route on the placement of
``top_route_edge`` (``3_place.odb`` of ``build/grs_top_r3``, copied with its
stamps into ``build/h_tophold``), with ``flow/top/cts.tcl`` as changed
below, 3 threads per stage:

.. code-block:: text

   make top-grt TOP_DIR=build/h_tophold TOP_TILE_DIR=build/grs_tile/grt_views \
       TOP_ECO_TILE_DIR=build/grs_tile TOP_CTS_THREADS=3 TOP_GRT_THREADS=3
   4_cts: 686 s, log build/h_tophold/logs/4_cts.log
   5_1_grt: 696 s, log build/h_tophold/logs/5_1_grt.log

A repeat of both stages on a busier machine (1,176 s and 861 s) gave the
same figures and the same netlist. The reference is ``top_route_edge``
itself: its tree stage on the same placement, and the same global-route
script as above run at 3 threads on its ``4_cts.odb`` (923 s). Both global
routes used the global-route script that reads the constraints after the
placement estimate. Figures are OpenROAD's estimates from placement or
global-route parasitics.

Where the buffers were
----------------------

The tree stage of ``top_route_edge`` inserted 7,234 hold buffers. Each
buffer was traced forward, through any buffers, to the first pin that is
not a buffer input:

.. list-table::
   :header-rows: 1

   * - Hold buffers ahead of
     - ``top_route_edge``
     - ``top_hold``
   * - tile input pins (``trk_in``, ``cal_data``, ``cal_valid``)
     - 5,535
     - 1,395
   * - scan inputs of the top's flops
     - 707
     - 37
   * - data inputs of the top's flops
     - 681
     - 128
   * - other logic of the top
     - 311
     - 345
   * - scan enables of the top's flops
     - 11
     - 9
   * - total after the tree
     - 7,245
     - 1,914
   * - total after global route
     - 7,278
     - 1,923

Most buffers were therefore on the inputs into the tiles, not on scan
links. No scan link into, out of or between tiles missed hold, and so a
lockup latch on the tile links would have nothing to fix. Before repair,
in mode ``func`` at FF, 4,153 endpoints were below the 12 ps margin:
3,111 tile input pins, 61 other inputs, 420 scan links between the top's
flops (worst -40.9 ps) and 561 functional paths (worst -22.1 ps).

Causes and fixes
----------------

The segments were delayed to the tiles' registers at SS with
``BUFx2_ASAP7_75t_R`` stages, which slow by about twice from FF to SS,
against about 1.45 times for the trunk and the tile's tree. At FF the
top's registers then stood at a mean of 352.0 ps against 366 to 370 ps
for the tiles' registers. The input budgets count from a register at the
top's mean, so every input into a tile pin lost that difference. Each
segment and the ``axi_clk`` tree are now delayed at FF, to the tile pin
plus the middle of the fast view's clock-tree paths (119.2 ps), with stages
of the trunk's ``BUFx16f_ASAP7_75t_SL``. On ``trk_in[103]`` into tile 0 the
launch moved from 332.1 to 342.1 ps at FF, and the slack from -7.2 to
+2.3 ps:

.. code-block:: text

   Startpoint: trk_in[103] (input port clocked by clk)
   Endpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
    342.1  342.1   clock network delay (propagated)
     13.1  356.4 v input2217/Y (BUFx2_ASAP7_75t_R)
    268.3  268.3   clock network delay (propagated)
      8.0  276.3   clock uncertainty
     77.9  354.3   library hold time
             2.3   slack (MET)

Placement stitches each strip of the top's flops from west to east. A link
whose capture flop hangs on a later branch than its launch flop, or on the
other clock, missed hold, because the derates act on every part of the two
clock paths that they do not share (about 36 ps at FF between two
segments or between ``clk`` and ``axi_clk``). Once the tree is balanced,
the tree stage stitches each chain's share again. The share keeps its
flops and its link between the same two tiles, and is ordered by clock,
then by segment, then by the tree buffer that clocks each flop, each group
from the latest to the earliest arrival at FF and west to east inside a
group. 34 links stay below the margin, all between groups, the worst
-33.4 ps from ``answer_rdata[15]_reg`` (``clk``) to ``s_axi_rdata[22]_reg``
(``axi_clk``).

The segments met midway between two tile pins, which is the band above
each channel where the seam's two link stages sit. 490 seam endpoints were
below the margin (worst -22.1 ps, with 7.4 ps of reconvergence credit).
Each boundary now lies where the fewest register links shorter than 20 um
cross it, nearest the middle:

.. code-block:: text

   cts: segments 0 and 1 meet at x 160.74 um, 0 short links across
   cts: segments 3 and 4 meet at x 658.68 um, 0 short links across
   cts: segments 6 and 7 meet at x 1101.63 um, 0 short links across
   cts: segment 7 has 40 registers

Functional endpoints below the margin fell from 561 to 97. The worst is
-14.7 ps, and most of them run between the AXI registers and the
configuration fan-out, which are on different clocks.

Results
-------

.. code-block:: text

   cts: segment0 delayed by 5 BUFx16f_ASAP7_75t_SL to 375.5 ps (target 370.2 ps)
   cts: slave_registers delayed by 7 BUFx16f_ASAP7_75t_SL to 366.3 ps (target 368.4 ps)
   cts: chain 0 stitched through its 143 top flops in 19 clock groups
   budgets fast: setup WNS 272.3 ps, TNS 0.0 ps, hold WNS -55.6 ps, TNS -2265.3 ps
   [INFO RSZ-0046] Found 1588 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1905 hold buffers.
   cts slow: setup WNS 35.4 ps, TNS 0.0 ps, hold WNS 33.3 ps, TNS 0.0 ps
   cts fast: setup WNS 274.3 ps, TNS 0.0 ps, hold WNS 11.1 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   repaired slow: setup WNS 26.1 ps, TNS 0.0 ps, hold WNS 36.2 ps, TNS 0.0 ps
   repaired fast: setup WNS 270.5 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
   global_route: cells 16924, LVT 4982, RVT 11674, SLVT 268 (1.6%, limit 32%)

The ``func`` figures are the stages' own report lines. The ``shift``
figures come from a separate OpenROAD session on each stage's database
with the shift constraints and the same estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_edge``
     - ``top_hold``
   * - endpoints below the hold margin, tree
     - 4,210
     - 1,588
   * - hold buffers, tree (resizer)
     - 7,234
     - 1,905
   * - hold buffers, global route (resizer)
     - 28
     - 7
   * - ``func`` hold before repair, FF (WNS / TNS, ps)
     - -55.7 / -16,032.6
     - -55.6 / -2,265.3
   * - ``func`` hold before repair, SS (WNS / TNS, ps)
     - -63.2 / -2,989.0
     - -63.1 / -988.2
   * - ``shift`` hold before repair, FF (WNS / TNS, ps)
     - -61.8 / -33,826.4
     - -51.3 / -2,670.9
   * - ``func`` hold after the tree's repair, FF (ps)
     - +9.9
     - +11.1
   * - ``shift`` hold after the tree's repair, FF (WNS / TNS, ps)
     - -13.7 / -358.2
     - -3.3 / -15.4
   * - ``func`` hold after global route, FF (ps)
     - +9.8
     - +7.1
   * - ``shift`` hold after global route, FF (ps)
     - +6.6
     - +7.1
   * - setup after global route, SS (ps)
     - +19.0
     - +26.1
   * - cells after global route
     - 22,306
     - 16,924
   * - tile ``clk`` pins, SS (ps)
     - 356.4 to 361.3
     - 357.0 to 361.9
   * - top's ``clk`` registers, FF, mean (ps)
     - 352.0
     - 368.2
   * - top's ``clk`` registers, SS, mean (ps)
     - 522.8
     - 531.4

The shift misses after the tree's repair are all on ``SE`` pins, which the
tree stage repairs with ``scan_en`` launched at the mean ``clk`` arrival
where the shift constraints launch it on ``scan_clk``. Both are repaired
by global routing.

The trunk is unchanged. The tile pins arrive 0.6 ps later, because each
leaf now also drives a ``BUFx16f`` input, the first delay stage of its
segment. The top's registers now meet the tiles' registers at FF and stand
about 6 ps after them at SS, which setup absorbs (+26.1 ps after global
routing).

Scan check
----------

A netlist of ``5_1_grt.odb`` was written in a hand session, with the nets
that share a name with an instance renamed as the final stage does (44
nets), and checked with ``make scan-sim-top`` and ``make
scan-sim-top-bad`` (``SCAN_SIM_DIR=build/h_tophold/scan_sim``):

.. code-block:: text

   trace: chain 0: 3199 flops (382 + 143 + 382 + 382 + 382 + 382 + 382 + 382 + 382), inverting
   trace: chain 15: 3208 flops (383 + 383 + 383 + 383 + 383 + 383 + 383 + 144 + 383), non-inverting
   trace: 16 of 16 chains traced, 3199 to 3208 flops
   tb: 0 of 16 chains mismatch
   scan_shift: PASS
   trace: FAIL chain 0: runs through tile0 top tile1 tile3 tile2 tile4 tile5 tile6 tile7, not tiles 0 to 7 in order with one share of the top's registers
   scan-sim-top-bad: the simulation failed the damaged netlist

Every chain keeps its share of 143 or 144 top flops on the same link as
before, and the lengths differ by 9 flops (0.3%).

Open
----

- 1,395 hold buffers stay on the inputs into tile pins. None of those
  inputs misses hold at FF before repair (the worst is +1.5 ps, the
  median of ``trk_in`` +8.7 ps), but 1,619 are below the 12 ps margin of
  the tree's repair. The budget launches them at the early arrival of a
  register at the top's mean (derated by 0.95) and the tile pin captures at
  its late arrival (derated by 1.05), with 8 ps of uncertainty. That
  costs about 30 ps at FF and grows with the clock insertion delay.
- 34 scan links between groups and 97 functional paths, most of them
  between ``clk`` and ``axi_clk`` registers, stay below the margin before
  repair.
- The database was not routed in detail, and neither the ECO nor sign-off
  ran on it. The tile's own hold buffers were not examined.
