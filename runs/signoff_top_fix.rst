Top sign-off after the route fix
================================

Run ``signoff_top_fix``: ``signoff run signoff/grs_top.toml -j 9
--record`` (signoff 1.6d) on the top of ``top_route_fix`` (final stage and
GDS with the tile's GDS of ``tile_eco_vt``), the tile's final views, and
an empty ``signoff/pending``; the tile's own run is ``signoff_tile_vt``.
It took 66 minutes beside flat timing, the project checks and a clean
clone's ``make test``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 47 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  structure    7 of 7 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  placement    4 of 4 items passed, 293 s
   PASS  corners      11 of 11 items passed, 293 s
   PASS  electrical   13 of 13 items passed, 293 s
   PASS  slack        30 of 30 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 350 s
   PASS  crossings    4 of 4 items passed, 352 s
   PASS  bench        17 of 17 items passed, 360 s
   PASS  gatesim      24 of 24 items passed, 367 s
   PASS  grid         7 of 7 items passed, 389 s
   PASS  rtl          6 of 6 items passed, 392 s
   PASS  macros       7 of 7 items passed, 398 s
   PASS  power        5 of 5 items passed, 748 s
   PASS  ir           2 of 2 items passed, 1147 s
   PASS  lvs          7 of 7 items passed, 1303 s
   PASS  routing      6 of 6 items passed, 1343 s
   PASS  exceptions   3 of 3 items passed, 1436 s
   PASS  clocks       13 of 13 items passed, 1436 s
   PASS  constrained  19 of 19 items passed, 1437 s
   PASS  sdc          22 of 22 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1569 s
   PASS  drc          3 of 3 items passed, 3921 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack of each mode and corner, from the run's ``sta.tsv``, in ns:

.. code-block:: text

   func  SS setup: 0.005418  u_seam_ring.wrap_eastward_one_third_valid_reg/D  from u_tile0/seam_w_out_valid
   func  SS hold:  0.034494  u_cfg_fanout.east_band_wdata[11]_reg/SI          from u_cfg_fanout.issue_valid[7]_reg/QN
   func  TT setup: 0.192970  u_tile0/scan_in[15]                              from scan_in[15]
   func  TT hold:  0.018024  seam_e_in_data[248]_reg/D                        from u_seam_ring.westward_first_data[248]_reg/QN
   func  FF setup: 0.287308  u_tile0/scan_in[15]                              from scan_in[15]
   func  FF hold:  0.004159  seam_e_in_data[248]_reg/D                        from u_seam_ring.westward_first_data[248]_reg/QN
   shift SS setup: 5.804766  u_seam_ring.westward_first_data[39]_reg/SE       from scan_en
   shift SS hold:  0.034494  u_cfg_fanout.east_band_wdata[11]_reg/SI          from u_cfg_fanout.issue_valid[7]_reg/QN
   shift TT hold:  0.016763  frame_count[12]_reg/SE                           from scan_en
   shift FF hold:  0.004159  seam_e_in_data[248]_reg/D                        from u_seam_ring.westward_first_data[248]_reg/QN

Worst slew against the 0.32 ns limit: 0.317087 ns at SS (``place13317/Y``,
2.9 ps to spare), 0.285723 ns at FF (``_3579_/A``).

Other items, from the run's report:

.. code-block:: text

   ir drop/VDD pass 0.96229 % (at most 1.8), 6.74 mV at u_tile3 (549.072, 41.397)
   ir drop/VSS pass 0.91143 % (at most 1.8), 6.38 mV at u_tile2 (392.256, 41.013)
   routing opens pass 0 of 29969 signal nets open
   routing rules pass 0 violations
   routing shorts pass 0 shorts
   lvs opens pass 0 of 29971 nets open
   lvs wells pass 0 n-wells reach no tap (fill every row)
   drc deck pass ran 258 rules

The deck ran on 227 of the die's 1,134 windows; the other windows were not
checked in this run. Figures (``runs/signoff.csv``): 24,920 timed
endpoints, cell area 2,606.7 um2, 152.71 mW, 360,914 um of wire.
