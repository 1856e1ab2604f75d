Top sign-off after the ECO
==========================

Run ``signoff_top_eco``: ``signoff run signoff/grs_top.toml -j 10
--record`` (signoff 1.6d) on the top of ``top_eco`` (final stage and GDS
with the tile's GDS of ``tile_eco_vt``), the tile's final views, and the
``signoff/pending`` rows of ``signoff_top_edge``. It took 56 minutes
beside the route fix.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  bench        17 of 17 items passed, 283 s
   PASS  placement    4 of 4 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  power        5 of 5 items passed, 388 s
   PASS  parasitics   3 of 3 items passed, 399 s
   PASS  macros       7 of 7 items passed, 400 s
   FAIL  electrical   13 of 14 items passed, 403 s
   FAIL  slack        30 of 33 items passed, 403 s
   PASS  corners      11 of 11 items passed, 403 s
   PASS  gatesim      24 of 24 items passed, 406 s
   PASS  rtl          6 of 6 items passed, 813 s
   PASS  ir           2 of 2 items passed, 980 s
   OPEN  routing      5 of 6 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 1156 s
   PASS  lvs          7 of 7 items passed, 1281 s
   PASS  exceptions   3 of 3 items passed, 1590 s
   PASS  clocks       13 of 13 items passed, 1591 s
   PASS  constrained  19 of 19 items passed, 1593 s
   PASS  sdc          22 of 22 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 3358 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL grs_top (not signed off): 25 passed; failed: slack, electrical, levels; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

Every failing check fails on a pending row alone: ``slack``,
``electrical`` and ``levels`` say "nothing fails under the pending row:
remove the row", for setup at SS, hold at FF in both modes, slew in both
modes, and the tile's own run (SIGNOFF PASS in ``signoff_tile_vt``). The
one item open is ``routing``: the M3 spacing marker between ``VSS`` and
``net15733`` at (938.673, 61.536) um that the ECO's route kept.

Worst slack of each mode and corner, from the run's ``sta.tsv``, in ns:

.. code-block:: text

   func  SS setup: 0.005416  u_seam_ring.wrap_eastward_one_third_valid_reg/D  from u_tile0/seam_w_out_valid
   func  SS hold:  0.034494  u_cfg_fanout.east_band_wdata[11]_reg/SI          from u_cfg_fanout.issue_valid[7]_reg/QN
   func  TT setup: 0.192911  u_tile0/scan_in[15]                              from scan_in[15]
   func  TT hold:  0.018741  seam_e_in_data[248]_reg/D                        from u_seam_ring.westward_first_data[248]_reg/QN
   func  FF setup: 0.287576  u_tile0/scan_in[15]                              from scan_in[15]
   func  FF hold:  0.004204  seam_w_in_data[189]_reg/D                        from u_seam_ring.eastward_first_data[149]_reg/QN
   shift SS setup: 5.805059  u_seam_ring.westward_first_data[39]_reg/SE       from scan_en
   shift SS hold:  0.034494  u_cfg_fanout.east_band_wdata[11]_reg/SI          from u_cfg_fanout.issue_valid[7]_reg/QN
   shift TT hold:  0.016869  frame_count[12]_reg/SE                           from scan_en
   shift FF hold:  0.004099  frame_slot[2]_reg/SE                             from scan_en

Worst slew against the 0.32 ns limit, from ``max_slew.rpt``:

.. code-block:: text

   SS: place13317/Y  0.317087 ns  (MET by 2.9 ps)
   FF: _3579_/A      0.285723 ns

IR (static, at the bumps): 0.962% on VDD (6.74 mV at u_tile3), 0.911% on
VSS (6.38 mV at u_tile2), against at most 1.8%. DRC: the deck ran on 227
of the die's 1,134 windows and passed. LVS passed.

Against ``signoff_top_edge``: setup at SS from -19.6 to +5.4 ps, hold at
FF from -7.1 to +4.2 ps (func) and from -5.2 to +4.1 ps (shift), slew at
SS from 0.399 to 0.317 ns. The ECO's worst setup slack after its repair
was +12.0 ps, 6.6 ps above sign-off's worst (the wrap's endpoint). The
nets that the ECO changed were timed on global-route estimates there,
which is the likely cause; it was not traced path by path.
