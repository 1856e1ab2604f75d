Release 1.2 after the clock sink ECO
====================================

Run ``signoff_05aa312``: on the build of run ``signoff_0b4df7a``, the new
stage ``5_7_clock.odb`` (``flow/top/clock_fix.tcl``) and the final stage of
commit 05aa312, then the project checks, the hand-off with its comparison
and the top's sign-off in the order of ``scripts/signoff_run.sh``, each
started by make. Every other stage of both levels is that run's, since
its inputs' content is the same at 05aa312. The tile's sign-off is that
run's too (SIGNOFF PASS, 28 checks): nothing that it reads changed.

The ECO, 1,009 s at 12 threads, nearly all of it the detailed route:

.. code-block:: text

   clock_fix: u_seam_ring.eastward_first_data\[146\]_reg from clknet_leaf_18_clk_segment3_root_net (106.9 um) to clknet_leaf_17_clk_segment3_root_net (4.0 um)
   clock_fix: u_seam_ring.eastward_first_data\[119\]_reg from clknet_leaf_18_clk_segment2_root_net (153.3 um) to clknet_leaf_17_clk_segment2_root_net (3.6 um)
   clock_fix: 4 nets to route again
   clock_fix: 0 violations after detailed routing

Sign-off of the top:

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 841 s
   PASS  slack        30 of 30 items passed, 222 s
   SIGNOFF PASS grs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Worst slack of the top (ps), before and after the ECO
   :header-rows: 1

   * - Check
     - ``signoff_0b4df7a``
     - ``signoff_05aa312``
   * - setup, func, SS
     - +12.5
     - +13.3
   * - hold, func, SS
     - +42.8
     - +38.9
   * - hold, func, FF
     - +10.1
     - +8.9
   * - setup, shift, SS
     - +5,638.9
     - +5,641.3
   * - hold, shift, FF
     - +8.3
     - +6.4
   * - worst clock pin slew at TT
     - 158.8 (over 60)
     - within 60

The worst hold at FF is now ``scan_en`` into
``u_cfg_fanout.issue_wdata[30]_reg/SE`` in mode shift (+6.4 ps) and, in
mode func, ``u_cfg_fanout.issue_register[6]_reg`` into
``u_cfg_fanout.east_band_addr[6]_reg`` (+8.9 ps). Worst setup at SS is
``scan_in[11]`` into tile 0 (+13.3 ps). DRC: 0 router violations, 0
markers of the kit's deck on 227 of the die's 1,134 windows; LVS,
electrical, IR and every other check passed. ``runs/signoff.csv`` holds
this run's figures of the top and the tile's of ``signoff_0b4df7a``.

Project checks, all passed: SLVT 2.53% (tile) and 1.91% (top, 461 of
24,119 cells), utilization 54.03%, channels 9.936 um, clock insertion
564.8 ps at ``u_tile4`` against 600 ps, the four-state check (2 runs),
scan shift 16 of 16 chains at both levels (tile 382 to 383 flops, top
3,203 to 3,212) and the top's failing case, ir-tiles (worst ``u_tile3``
VDD 17.92 mV, 2.56%), and the hand-off with its comparison (record
``handoff_models``).

Flat timing, 4 of 4 runs passed (worst slack in ps):

.. code-block:: text

   mode   corner group           setup wns  setup tns  fails   hold wns   hold tns  fails
   func   slow  tile                 35.3        0.0      0       30.6        0.0      0
   func   slow  tile_to_tile        351.8        0.0      0      272.6        0.0      0
   func   slow  tile_to_top          31.3        0.0      0       55.3        0.0      0
   func   slow  top                  33.8        0.0      0       38.9        0.0      0
   func   slow  top_to_tile          22.9        0.0      0       51.0        0.0      0
   func   fast  tile                392.7        0.0      0        6.1        0.0      0
   func   fast  tile_to_tile        586.8        0.0      0      114.4        0.0      0
   func   fast  tile_to_top         264.9        0.0      0       15.2        0.0      0
   func   fast  top                 276.7        0.0      0        8.7        0.0      0
   func   fast  top_to_tile         243.7        0.0      0        3.4        0.0      0
   shift  slow  tile               8822.4        0.0      0       30.6        0.0      0
   shift  slow  tile_to_tile       9138.8        0.0      0      272.6        0.0      0
   shift  slow  tile_to_top        7039.0        0.0      0       55.3        0.0      0
   shift  slow  top                5646.1        0.0      0       38.9        0.0      0
   shift  slow  top_to_tile        5208.6        0.0      0       49.8        0.0      0
   shift  fast  tile               9179.8        0.0      0        6.1        0.0      0
   shift  fast  tile_to_tile       9373.9        0.0      0      114.4        0.0      0
   shift  fast  tile_to_top        7239.7        0.0      0       15.2        0.0      0
   shift  fast  top                6169.2        0.0      0        1.3        0.0      0
   shift  fast  top_to_tile        5911.9        0.0      0        3.4        0.0      0
