Tile closure: placement density, scan order and repair margins
===============================================================

Runs in ``build/h_tile`` on the RTL of the freeze (1ea7ffe), seeded from
``build/grs_tile`` (``2_4_pins.odb`` and the later databases of
``tile_route``). Every stage was started by hand with the stage's own
script and ``TILE_DIR`` set to an experiment folder, at 1 to 6 threads on a
machine that other jobs kept at a load of about 15. Figures up to global
route are OpenROAD's estimates, and nothing here was extracted after a new
route or signed off.

Detailed-route runtime
----------------------

The first run repeated iteration 0 of ``tile_route`` on its own global
route, at 5 threads. It gave the same 13,709 violations and the same table
as at 11 threads, in 50 minutes (4 h 04 min of CPU):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    233      0    144      0      9      0
   EOL                  0    375      0    182      0    141      0     13      0      3
   Metal Spacing      305    296      0    957      0    564      0    169      0     11
   Recheck             17   2047      0   1458      0    569      0     84      0      5
   Short                0    794     32    608     23    544     31    118      1     11
   eolKeepOut           0   2469      0    620      0    792      0     72      0     12

The run was given ``-droute_end_iter 1`` to stop after iteration 0, but
the router ran iteration 1 too and writes its ``-output_drc`` report only
at the end, so it was stopped without marker positions. With
``-drc_report_iter_step 1`` the router writes no report after iteration 0
either. The markers were therefore not binned by region or cell type.

The cell density was binned instead, in 9 um squares of the database after
the tree. At ``-density 0.65`` half the bins were over 64% full, the
fullest at 95% (the alignment delay line with its hold buffers), and the
east edge of the core stayed nearly empty. At 0.60 the spread narrowed:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Median bin
     - 90% of bins under
     - Fullest bin
   * - ``-density 0.65``
     - 64%
     - 74%
     - 95%
   * - ``-density 0.60``
     - 59%
     - 66%
     - 84%

Global route on the two placements and with a heavier cut on M2 and M3
(demand in tracks, usage against the derated capacity):

.. list-table::
   :header-rows: 1

   * - Run
     - M2
     - M3
     - M4
     - M5
     - M6
     - Wire (mm)
     - Vias
   * - ``tile_route``: 0.65, M2 0.5 M3 0.3 M4-M6 0.2
     - 102,688 (60%)
     - 168,742 (52%)
     - 118,920 (42%)
     - 68,875 (27%)
     - 39,589 (20%)
     - 361.6
     - 403,299
   * - 0.60, same cut
     - 104,972 (61%)
     - 181,106 (56%)
     - 117,964 (42%)
     - 73,885 (29%)
     - 35,481 (18%)
     - 369.3
     - 394,736
   * - 0.60, M2 0.65 M3 0.45 M4 0.25 M5-M6 0.2
     - 73,909 (67%)
     - 150,716 (62%)
     - 129,510 (47%)
     - 105,463 (41%)
     - 59,410 (30%)
     - 373.9
     - 426,836

No layer overflowed in any of them. Both new rows carry the scan chains
stitched in clock order (below), which add 7 mm of wire.

Iteration 0 of the detailed route:

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Violations
     - Elapsed
     - CPU
   * - ``tile_route`` placement and cut
     - 5
     - 13,709
     - 50:06
     - 4:04:24
   * - ``-density 0.60``
     - 5
     - 12,735
     - 59:34
     - 4:29:18
   * - ``-density 0.60``, heavier cut on M2 and M3
     - 6
     - 11,830
     - 47:33
     - 4:28:49

.. code-block:: text

   -density 0.60, iteration 0
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    241      0    238      0      5      0
   EOL                  0    326      0    158      0    122      0     18      0      0
   Metal Spacing      282    225      0    909      0    484      0    214      0      5
   Recheck             17   1924      0   1320      0    546      0     74      0      5
   Short                0    776     27    561     15    458     32    130      2      4
   eolKeepOut           0   2310      0    527      0    693      0     87      0      0

.. code-block:: text

   -density 0.60, M2 0.65 M3 0.45 M4 0.25, iteration 0 (-droute_end_iter 0)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    252      0    249      0     10      0
   EOL                  0    228      0     98      0    137      0     14      0      1
   Metal Spacing      300    195      0    585      0    495      0    221      0     14
   Recheck             14   2001      0   1398      0    675      0    169      0      7
   Short                0    455     19    297     13    504     43    181      0      7
   eolKeepOut           0   2016      0    344      0    822      0     63      0      3

The lower density took 7% off iteration 0, evenly over the types and
layers, and the heavier cut on M2 and M3 another 7% (13.7% in all), mostly
shorts and spacing on M2 and M3. Recheck and end-of-line keep-out on M2
stayed at about 2,000 each. The heavier cut also moved clock wires and
cost 576 hold buffers at global route against 107, so it was not taken.
Elapsed times are not comparable between these runs, because the
machine's load changed.

The markers of the last run (``-droute_end_iter 0``, which stops after
iteration 0 and writes the report) were binned against the database:

- Against the M5 straps (VDD at 2.56 to 2.68 um, VSS at 2.75 to 2.87 um
  modulo 2.7 um), 2,582 markers (22%) lie in the 0.3 um west of and under
  the VDD strap, twice the share of an even spread, and 1,681 (14%) name
  VDD or VSS as a source, 841 on M4 and 737 on M3. Those are the via
  stacks' M3 and M4 pads.
- By the cell under the marker: scan flops 3,461 (29%), sorter merge
  2,240, the converters 2,019, no cell (between rows or over gaps) 2,449,
  clock buffers 423, hold buffers 245.
- By density of the 9 um bin: 74, 80, 93 and 132 markers a bin from the
  second to the top fifth of bins, so the fullest bins carry about 1.7
  times the markers of the middle ones.
- The track-bus rows hold 595 markers (5%) and the west and east edges 31.

The grid's via stacks on the west side of every VDD strap are therefore
the largest single concentration found, beside a spread that follows the
cell density. A grid change (pitch or the M2 to M5 stacks) was not tried,
so its effect and its IR cost remain open.

No full detailed route was run on the new flow: iteration 0 alone takes
about an hour at 5 or 6 threads on this machine, and the route of
``tile_route`` needed 3 h 15 min at 11.

Scan order and hold buffers
---------------------------

Global placement stitches the chains by location, before the tree exists,
so about half the scan links joined flops on different leaves, and every
link into a later leaf missed hold. The tree's stage now traces each chain
back from its ``scan_out`` buffer, groups its flops by clock leaf and
connects them again from the latest leaf to the earliest. Leaves within
4 ps of the latest one left are taken nearest first, and the flops of a
leaf nearest first. Every chain keeps its flops, its length (382 or 383)
and its ``scan_in`` and ``scan_out`` buffers, and ``scan_out`` stays on the
last flop's QN.

All rows are on the placement of ``tile_route`` except the last, and all
count hold endpoints at either corner before repair, after the budgets are
read again:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold margin (ps)
     - Endpoints under the margin
     - Of them SI
     - Hold buffers
     - Scan link wire (mm)
   * - chains by location (``tile_cts``)
     - 6
     - 2,324 at FF
     - 1,701
     - 3,500
     - 12.0
   * - chains by location
     - 10
     - 3,570
     - 2,808
     - 5,114
     - 12.0
   * - clock order, 4 ps
     - 10
     - 1,289
     - 545
     - 2,466
     - 18.4
   * - clock order, 0 ps
     - 10
     - 1,006
     - 276
     - 2,153
     - 30.4
   * - clock order, 4 ps, ``-density 0.60``
     - 10
     - 1,195
     - 550
     - 2,381
     - 19.2

The 4 ps tolerance was taken: a strict order saves another 300 buffers
but adds 11 mm of wire to a route that is already the flow's cost. Global
route then adds 107 hold buffers (141 on ``tile_route``). Mode ``shift``
after the tree's repair, on the same estimates:

.. code-block:: text

   tile_route tree:   shift fast: setup WNS 4365.4 ps, hold WNS 5.8 ps   (3,500 hold cells)
   clock order tree:  shift fast: setup WNS 4378.6 ps, hold WNS 9.3 ps   (2,379 hold cells)

The scan shift simulation passes on a netlist of the globally routed tile,
written with the nets renamed apart from their instances as the final
stage does:

.. code-block:: text

   trace: 16 of 16 chains traced, 382 to 383 flops
   tb: 0 of 16 chains mismatch
   scan_shift: PASS

Margins
-------

The repairs now keep margins: 10% on slew and capacitance in
``repair_design`` at placement and global route, 10 ps of setup at
placement, the tree and global route, and 10 ps of hold at the tree and
global route (6 ps before, which gave 1.5 ps at sign-off). On the 0.60
placement with the chains in clock order:

.. code-block:: text

   cts slow: setup WNS 11.0 ps, TNS 0.0 ps, hold WNS 19.9 ps, TNS 0.0 ps
   cts fast: setup WNS 260.3 ps, TNS 0.0 ps, hold WNS 9.3 ps, TNS 0.0 ps
   global_route slow: setup WNS -32.7 ps, TNS -1234.5 ps, hold WNS 8.9 ps, TNS 0.0 ps
   global_route fast: setup WNS 273.7 ps, TNS 0.0 ps, hold WNS -1.5 ps, TNS -1.5 ps
   repaired slow: setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 29.6 ps, TNS 0.0 ps
   repaired fast: setup WNS 295.6 ps, TNS 0.0 ps, hold WNS 9.2 ps, TNS 0.0 ps

At 288 ps (the limit less 10%) on the global route's estimate, the route
of ``tile_route`` had 845 pins over, the worst 341.5 ps on a scan enable.
The new one has 656, every one of them on the ``scan_en`` tree (worst
312.8 ps on a scan enable, 312.2 ps on a leaf buffer's output). Every other
net, the sorter's widest included, is under 288 ps, so the sorter's buffer
is now split before routing. The ``scan_en`` leaves are built by placement
and not repaired, and they held 316.0 ps at SS in ``signoff_tile_vt``.

Order of reads
--------------

The tree, global route and ECO stages now estimate or read the parasitics
before the SDC. Global route read the SDC with no parasitics at all. On the
global route of ``tile_route``:

.. code-block:: text

   sdc_first:        reference clk,cfg_rdata[16]_reg/CLK   fast: setup WNS 327.5 ps
   parasitics_first: reference clk,trk_out[29]_reg/CLK     fast: setup WNS 325.4 ps

The ECO, on the routed tile of ``tile_route`` with its extraction, moves
from 325.6 to 323.0 ps of setup at FF, with the other figures unchanged
(setup 15.4 ps at SS, hold 1.5 ps at FF, 13 cells swapped).

Not done
--------

- No full detailed route, ECO, fill, final stage or sign-off on the new
  flow, so the sign-off margins (setup 9.4 ps, hold 3 ps, slew 5%) are not
  shown.
- The markers of the flow as committed (cut unchanged) were not binned;
  the binned run carries the heavier cut.
- Cell padding at placement and a wider M5 pitch were not tried.
- The thread counts are pinned at 8 (to placement) and 12 (back end), but
  no run was made at 12.
