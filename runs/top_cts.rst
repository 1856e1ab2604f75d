Top clock trees and global route
================================

First runs: ``make top-place top-cts top-grt TOP_TILE_DIR=build/grs_tile/grt_views``
at commit 1ea7ffe, 4 threads, with the tree builder's own tree; on the tile's views from global routing
(``make tile-grt-views``: mean arrival 161.9 ps at SS and 114.0 ps at FF
inside the tile, ``clk`` pin 11.5 fF). Figures are OpenROAD's estimates from
placement or global-route parasitics.

A trial on the placement abstract
---------------------------------

The first tree, on the abstract of the placed tile, put the tile pins up to
2.6 ns late. That abstract was written with an ideal clock, so its ``clk``
pin carries every flop's clock pin (999.4 fF). With that capacitance set to
2 fF in a scratch copy, the tree reached the tile pins at 294 to 393 ps at
SS and the top's registers at a mean of 449 ps.

Two faults showed there and were fixed before the run below:

.. code-block:: text

   Startpoint: _8048_ (rising edge-triggered flip-flop clocked by axi_clk)
   Endpoint: _8052_ (rising edge-triggered flip-flop clocked by clk)
   -382.5   slack (VIOLATED)                          hold, SS, before repair
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder balances the ``axi_clk`` tree (96 registers, about 70 ps)
and the ``clk`` tree (about 450 ps) each alone, although the two clocks are
in phase at their ports. ``flow/top/cts.tcl`` now delays, at SS, every tile
pin to the latest one, the top's registers to the tiles' registers (pin
plus the middle of the view's clock-tree paths), and the ``axi_clk`` tree
to the ``clk`` tree's mean, each by ``BUFx2_ASAP7_75t_R`` stages.

Stock tree and repair
---------------------

.. code-block:: text

   cts: tile registers at 553.0 ps (pin plus 165.7 ps of insertion)
   cts: core_registers delayed by 1 BUFx2_ASAP7_75t_R to 576.9 ps (target 550.0 ps)
   cts: slave_registers delayed by 21 BUFx2_ASAP7_75t_R to 595.0 ps (target 573.9 ps)
   balanced slow: u_tile0 .. u_tile7 clk pin arrival 387.3 .. 440.5 ps
   balanced fast: u_tile0 .. u_tile7 clk pin arrival 259.0 .. 281.0 ps
   [INFO RSZ-0032] Inserted 4113 hold buffers.
   cts slow: setup WNS -28.7 ps, TNS -174.4 ps, hold WNS -10.5 ps
   cts fast: setup WNS 259.7 ps, hold WNS -3.1 ps
   cts: cells 19004, LVT 4946, RVT 13861, SLVT 197 (1.0%, limit 32%)

Legalizing the delay buffers, which were put at the tile pins inside the
tile, moved tiles 0 and 4 by 41 and 27 ps. The top's own registers were
clocked from 550 to 825 ps at SS (mean 577 ps): the builder's tree for them
spans the 1.3 mm band in 11 levels, and long-wire repair added buffers to
some branches only. That spread is what the 4,113 hold buffers repair.

Stock tree, global route
------------------------

.. code-block:: text

   Total          3033985        613841           20.23%             0 /  0 /  0
   global_route slow: setup WNS -81.8 ps, TNS -889.6 ps, hold WNS -23.0 ps
   global_route fast: setup WNS 198.2 ps, hold WNS -43.8 ps, TNS -7689.7 ps
   [INFO RSZ-0032] Inserted 3358 hold buffers.
   repaired slow: setup WNS -334.5 ps, TNS -768.7 ps, hold WNS -6.7 ps
   repaired fast: setup WNS -180.0 ps, TNS -207.2 ps, hold WNS -19.7 ps
   global_route: cells 22371, LVT 4941, RVT 17217, SLVT 213 (1.0%, limit 32%)

No layer overflows. After repair the worst setup paths are scan links in
mode func: ``scan_in[13]`` to tile 0 (-334.5 ps) and ``scan_in[9]`` (-174.4
ps), 600 um from the pins in the middle of the north edge, then tile 7 to
``scan_out`` (-54.4 ps). The hold buffers went onto those same links.

Local trees, tried and stopped
------------------------------

A variant took the top's registers off ``core_clk`` before the tree was
built and hung them on eight local trees, one under a ``BUFx16f`` above
each tile pin, all built in one ``clock_tree_synthesis -clk_nets`` call.
The builder then treated ``core_clk`` as a net of two sinks and left the
tile pins from 190 ps (tiles 3 and 4) to 465 ps (tiles 0 and 7) at SS.
Balancing that took up to 12 delay stages per tile pin, so the variant was
stopped before repair.

Trunk
-----

Run: ``make top-cts TOP_TILE_DIR=build/grs_tile/grt_views`` on the same
placement (4 threads), with ``flow/top/cts.tcl`` as committed after
5b4a5db: a binary trunk of ``BUFx16f_ASAP7_75t_SL`` along the band, a
repeater every half tile pitch, one leaf above each tile pin, the top's
registers on eight segments whose local trees the builder makes, and
``axi_clk`` through a nine-stage chain of the same buffer.

.. code-block:: text

   cts: trunk of 33 BUFx16f_ASAP7_75t_SL, root at x 627.49 um
   tree slow: u_tile0 .. u_tile7 clk pin arrival 356.2 .. 361.0 ps
   tree slow: top's clk registers from 448.3 to 483.7 ps
   cts: segment0 .. segment7 delayed by 2 or 3 BUFx2_ASAP7_75t_R to 510.9 .. 535.4 ps
   cts: slave_registers delayed by 5 BUFx2_ASAP7_75t_R to 532.2 ps (target 521.8 ps)
   budgets slow: setup WNS -68.0 ps, TNS -180.3 ps, hold WNS -52.6 ps, TNS -3124.1 ps
   budgets fast: setup WNS 255.7 ps, TNS 0.0 ps, hold WNS -50.0 ps, TNS -16980.7 ps
   [INFO RSZ-0032] Inserted 5079 hold buffers.
   cts slow: setup WNS 7.8 ps, TNS 0.0 ps, hold WNS 21.5 ps, TNS 0.0 ps
   cts fast: setup WNS 257.9 ps, TNS 0.0 ps, hold WNS 3.8 ps, TNS 0.0 ps
   cts slow: top's clk registers from 504.8 to 543.7 ps
   cts fast: u_tile0 .. u_tile7 clk pin arrival 245.9 .. 250.4 ps
   cts: cells 20029, LVT 4963, RVT 14813, SLVT 253 (1.3%, limit 32%)

Against the stock tree, the tile pins arrive 80 ps earlier at SS and
within 5 ps of each other, and the top's registers spread over 39 ps in
place of 275 ps.

Two faults showed in the first trunk runs and were fixed before the run
above:

- With ``axi_clk`` balanced to ``clk`` at SS by 18 ``BUFx2_ASAP7_75t_R``
  stages, its registers stood at 261 ps at FF against 384 ps for the
  ``clk`` registers they talk to, and hold missed by 106 ps at FF. Small
  RVT buffers slow by 1.8 to 2.0 times from FF to SS, the trunk's strong
  buffers and wires by about 1.45 times. The nine-stage chain of the
  trunk's buffer brought the miss before repair to 50 ps, at both corners.
- Hold repair stopped at the default cap of 20% of the instances
  (``RSZ-0060``) with 3,638 endpoints missing the 6 ps margin, 446 of them
  between the top's own ``clk`` registers at FF. Most are scan links, QN
  straight to SI, between registers on different branches, where the
  derates take up to 17 ps at FF. The cap is now 60%.

Trunk, global route
-------------------

Run: ``make top-grt`` on the trunk's tree (4 threads for the first run,
2 for the second).

.. code-block:: text

   first, stock layer assignment:
   Total          3033989        608297           20.05%             0 /  0 /  0
   global_route slow: setup WNS -15.2 ps, TNS -29.9 ps, hold WNS 20.7 ps, TNS 0.0 ps
   global_route fast: setup WNS 228.9 ps, TNS 0.0 ps, hold WNS -5.5 ps, TNS -50.8 ps
   repaired slow: setup WNS -62.4 ps, TNS -62.4 ps, hold WNS 29.0 ps, TNS 0.0 ps
   repaired fast: setup WNS 184.1 ps, TNS 0.0 ps, hold WNS 0.7 ps, TNS 0.0 ps

   second, -critical_nets_percentage 10 -resistance_aware:
   Total          3033989        606557           19.99%             0 /  0 /  0
   global_route slow: setup WNS -11.2 ps, TNS -11.2 ps, hold WNS 26.7 ps, TNS 0.0 ps
   global_route fast: setup WNS 248.6 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 10 hold buffers.
   repaired slow: setup WNS 19.2 ps, TNS 0.0 ps, hold WNS 30.5 ps, TNS 0.0 ps
   repaired fast: setup WNS 278.8 ps, TNS 0.0 ps, hold WNS 2.4 ps, TNS 0.0 ps
   global_route: cells 20054, LVT 4966, RVT 14834, SLVT 254 (1.3%, limit 32%)

The first run's one miss was ``scan_in[2]`` to tile 0 in mode func: five
repeaters 80 um apart, each net on M2 (46 ohm/um) for its whole length,
115 ps a stage. A run with ``-critical_nets_percentage 10`` alone gave
the same figures. Resistance-aware layer assignment met every path at
both corners, with no overflow and 10 hold buffers in place of 124; the
second run's database went on to detailed routing.

Open
----

- The insertion delay to the tile pins (356 to 361 ps at SS) and to the
  tiles' registers (about 525 ps) is over the specification's 300 ps from
  the ``clk`` port to any tile register.
- The top carries 5,079 hold buffers after the tree, against 5,065 cells
  of its own logic.
