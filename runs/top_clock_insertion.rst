Clock insertion of the signed-off top
=====================================

Run ``top_clock_insertion``: OpenROAD sessions by hand, one corner each, on
the top of ``signoff_top_fix`` (its ``layout/final.odb`` and its SS and FF
SPEF), the tile's final views (``grs_tile_slow.lib``, ``grs_tile_fast.lib``)
and ``sdc/grs_top_func.sdc`` read after the SPEF with ``clock_tree_built``
set, propagated clocks and on-chip variation, as sign-off reads them. The
tile's own tree was timed on ``build/grs_tile/6_final.odb`` with its SPEF.
One thread, about 1.1 GB and one minute a session.

The specification limited the tree from the ``clk`` port to any tile
register to 300 ps at SS. The estimate after the tree was about 525 ps (run
``top_cts``). This run measures the signed-off tree stage by stage, derives
the limit from it and measures what the 5% clock derates cost.

Trunk
-----

Path to tile 4, the longest, at SS. Arrivals are the mean of early and late,
the wire is the driver-to-load distance, and every trunk net runs on M6
(routed lengths from the DEF, 77.6 to 79.8 um a stage).

.. code-block:: text

   stage port:clk                                load input2083/A            at    2.9
   stage input2083/Y    BUFx2_ASAP7_75t_R        load u_clk_mux.u_select/A1  at   27.0  cell 24.0
   stage u_clk_mux.u_select/Y  AO22x2_ASAP7_75t_R load clk_trunk_root/A      at   65.4  cell 37.9
   stage clk_trunk_root/Y    77.6 um, fanout 2   load clk_trunk_b2_1_1/A     at  106.6  cell 25.4  wire 15.8
   stage clk_trunk_b2_1_1/Y  77.6 um             load clk_trunk_b2_1_2/A     at  146.5  cell 26.3  wire 13.7
   stage clk_trunk_b2_1_2/Y  77.6 um             load clk_trunk_b2_1_3/A     at  184.7  cell 25.0  wire 13.1
   stage clk_trunk_b2_1_3/Y  77.6 um             load clk_trunk_n2_1/A       at  222.5  cell 24.6  wire 13.2
   stage clk_trunk_n2_1/Y    79.5 um, fanout 2   load clk_trunk_b3_2_1/A     at  267.3  cell 28.3  wire 16.5
   stage clk_trunk_b3_2_1/Y  79.3 um             load clk_trunk_n3_2/A       at  307.1  cell 26.4  wire 13.3
   stage clk_trunk_n3_2/Y    85.3 um, fanout 2   load clk_trunk_leaf4/A      at  357.6  cell 27.4  wire 23.1
   stage clk_trunk_leaf4/Y    2.5 um, fanout 2   load u_tile4/clk            at  387.4  cell 28.5  wire  1.3
   clk port at (627.47, 89.54) um, u_tile0/clk at (78.63, 77.65) um, u_tile7/clk at (1176.35, 77.65) um

.. list-table::
   :header-rows: 1

   * - Quantity
     - SS
     - FF
   * - Port buffer and clock multiplexer, to the root's input
     - 65.4 ps
     - 33.3 ps
   * - Root's input to leaf 4's input, 554.5 um
     - 292.2 ps (0.527 ns/mm)
     - 217.8 ps (0.393 ns/mm)
   * - Plain repeater stage, 78 um
     - 37.6 to 38.7 ps (0.48 ns/mm)
     - 28.5 to 28.8 ps (0.36 ns/mm)
   * - Wire share of the seven trunk stages to tile 4
     - 108.7 ps
     - 106.4 ps
   * - Leaf buffer and wire to the pin
     - 29.8 ps
     - 19.5 ps
   * - Tile pins, all eight
     - 376.5 to 387.4 ps
     - 260.8 to 270.6 ps
   * - Tile view, ``min_clock_tree_path`` to ``max_clock_tree_path``
     - 138.0 to 178.8 ps
     - 96.2 to 130.3 ps
   * - Tile alone, every register, the pin's slew from the top (19.7 and 14.0 ps)
     - 147.8 to 176.9 ps, mean 159.7 ps
     - 101.5 to 127.4 ps, mean 111.6 ps
   * - Latest tile register, pin plus view
     - 566.2 ps
     - 400.9 ps
   * - Top's registers (2,194), and their mean
     - 526.1 to 569.3 ps, 548.0 ps
     - 353.3 to 393.4 ps, 370.7 ps

The tile pins are 20 to 26 ps later than the estimate after the tree (356.2
to 361.0 ps, run ``top_cts``), and the latest tile register 41 ps later than
the 525 ps estimate, which used the middle of the view's paths. Because the
wire delay does not change between corners in this kit, the trunk slows by
only 1.34 times from FF to SS.

Limit
-----

The entry, the leaf and the tile's latest register take 274.0 ps at SS. A
limit of 300 ps would leave 26 ps for the 0.555 mm trunk, which takes
292.2 ps. The specification now derives the limit as
``t_entry + d * D + t_leaf + t_tile`` = 65.4 + 292.2 + 29.8 + 178.8 =
566.2 ps, plus an allowance of 34 ps, less than one repeater stage: 600 ps
at SS.

Derates
-------

The cost of the derates is the change in each endpoint's worst slack when
the clock paths alone lose them (``set_timing_derate -clock`` 1.0, early and
late, cells and nets), over all 11,315 endpoints.

.. code-block:: text

   slow, setup
   top to top          56.1 ps: u_seam_ring.westward_first_data[120]_reg/QN -> request_wdata[31]_reg/SI
   port to top         55.5 ps: rst_n -> u_reset_pipe.rst_sample_reg/D
   top to tile         47.1 ps: s_axi_rdata[13]_reg/QN -> u_tile4/scan_in[6]
   port to tile        47.0 ps: trk_in[1206] -> u_tile4/trk_in[182]
   tile to top         37.9 ps: u_tile3/scan_out[9] -> u_cfg_fanout.west_band_wdata[31]_reg/SI
   tile to other tile  29.2 ps: u_tile3/scan_out[5] -> u_tile4/scan_in[5]
   tile to port        -8.3 ps: u_tile4/trk_out[19] -> trk_out[1043]
   fast, hold
   port to top         37.9 ps: rst_n -> u_reset_pipe.rst_sample_reg/D
   top to top          37.8 ps: request_register[6]_reg/QN -> seam_w_in_data[190]_reg/SI
   port to tile        31.9 ps: cal_data[1229] -> u_tile4/cal_data[205]
   top to tile         31.6 ps: s_axi_rdata[13]_reg/QN -> u_tile4/scan_in[6]
   tile to top         28.2 ps: u_tile3/scan_out[9] -> u_cfg_fanout.west_band_wdata[31]_reg/SI
   tile to other tile  22.0 ps: u_tile3/scan_out[10] -> u_tile4/scan_in[10]
   tile to port        -4.9 ps: u_tile4/trk_out[251] -> trk_out[1275]

The largest costs fall on pairs that share no credited part of the tree: a
``clk`` register and an ``axi_clk`` register, and port paths, where the
timer gives no common-path credit between the reference register and the
register at the port (``clock reconvergence pessimism 0.0`` on
``trk_in[1213]`` into tile 4, whose clock paths share the trunk down to
``clk_trunk_n3_2``). Pairs that part at the root pay about 5% of both
paths less 10% of the root's arrival. The worst setup path of the top,
``u_tile0/seam_w_out_valid`` into the wrap's first stage, parts at
``clk_trunk_n2_0``:

.. code-block:: text

                            derated   clock not derated
   tile 0 clk pin           403.9     384.7
   capture register CLK    1446.3    1472.9
   reconvergence credit      34.3       9.0
   slack                      5.4      26.0

``trk_in[1213]`` into tile 4 at FF holds by 9.5 ps behind its hold buffer
(``hold21256``, 11.3 ps) and by 41.4 ps with the clock paths not derated.
3,167 of the 4,128 ``cal_data``, ``cal_valid`` and ``trk_in`` ports have a
hold buffer as their first cell (sign-off's port table at FF). The list
outputs gain from the derates, because the reference register of their
output delay takes the late derate.

Review
------

A second reading of the change, on the same layout, reproduced every figure
above and found five faults, which the specification now answers:

- Output delays are not counted from the mean. The reference register of an
  output takes the late derate at SS (586.4 ps against the mean of
  548.0 ps) and the early one at FF (345.6 ps against 370.7 ps), a credit of
  38.4 ps and 25.1 ps. Counted from the mean, ``list_first`` keeps 183.2 ps
  of setup and ``trk_out`` 40.2 ps of hold, while ``u_tile7/scan_out[2]``
  misses setup by 22.2 ps in mode func (16.2 ps in sign-off), where nothing
  reads it.
- ``L`` read with the late derate on the pin is 591.4 ps, and nothing
  measured it. The specification now defines ``L`` on the mean arrival, and
  ``make check-clock-insertion`` measures it on every sign-off run
  (scripts/check_clock_insertion.tcl, with a damaged view 100 ps longer that
  it fails):

  .. code-block:: text

     clock_insertion: tile view grs_tile_slow.lib, latest register 178.8 ps after the clk pin
     clock_insertion: u_tile4 clk pin at 387.4 ps, latest register at 566.2 ps
     clock_insertion: PASS, latest tile register at 566.2 ps (u_tile4) against 600.0 ps at SS
     check-clock-insertion-bad: failed as expected on 'over the limit of 600.0 ps'

- The cost table left out ``rst_n`` (55.5 ps of setup and 37.9 ps of hold
  cost, the worst port hold at 9.2 ps), the AXI4-Lite inputs (55.1 ps and
  36.3 ps) and the scan ports, and 69 AXI4-Lite and reset inputs that carry
  hold buffers too.
- Hold at the tile's edge reads 7 to 10 ps worse flat than on the view
  (``trk_in[1213]`` into tile 4: 9.5 ps on the view, 2.6 ps flat).
- The record and the README had to land with the change.

Not checked
-----------

- The costs ending at a tile register leave out the early derate on the
  tile's own tree (up to 8.9 ps at SS), since the view's check arcs are not
  derated. Flat timing has it, and was not rerun.
- The top's register figures are those of the signed-off tree, whose segment
  delay stages are ``BUFx2_ASAP7_75t_R``. A tree rebuilt with other delay
  stages moves the FF figures and the input hold.
- ``axi_clk``'s tree was not measured stage by stage.
- The allowance covers a rebuild of the same trunk. ``make
  check-clock-insertion`` checks the limit after every whole sign-off run;
  CI does not.
