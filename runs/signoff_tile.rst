Tile sign-off
=============

Run: ``signoff run signoff/grs_tile.toml -j 8 --record`` (signoff 1.6d) on
the layout of ``tile_route`` (``make tile-final tile-views``, commit
d484a0a), 20 minutes. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 53 s
   FAIL  structure    4 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  equiv        5 of 5 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 174 s
   FAIL  electrical   11 of 13 items passed, 178 s
   PASS  slack        30 of 30 items passed, 184 s
   PASS  corners      11 of 11 items passed, 186 s
   PASS  crossings    4 of 4 items passed, 228 s
   FAIL  lvs          6 of 7 items passed, 266 s
   PASS  exceptions   3 of 3 items passed, 770 s
   PASS  constrained  19 of 19 items passed, 771 s
   PASS  clocks       10 of 10 items passed, 771 s
   PASS  sdc          20 of 20 items passed, 774 s
   PASS  rtl          6 of 6 items passed, 795 s
   PASS  gatesim      2 of 2 items passed, 894 s
   PASS  coverage     3 of 3 items passed, 1032 s
   PASS  routing      6 of 6 items passed, 1053 s
   PASS  power        3 of 3 items passed, 1098 s
   PASS  bench        4 of 4 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 1209 s
   FAIL  mutants      0 of 2 items passed, 1221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

   fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": seam_w_out_data[32]
   fail unread_input: 120 unread inputs not listed under [[allow]] what = "unread_input": cal_data[100], cal_data[101], cal_data[102], cal_data[103], cal_data[104] and 115 more
   fail slew/func/FF: 5 pins over; worst u_sorter_merge/_22315_/A 0.3235 ns (at most 0.32), u_sorter_merge/_17271_/A 0.3229 ns (at most 0.32)
   fail slew/shift/FF: 5 pins over; worst u_sorter_merge/_22315_/A 0.3235 ns (at most 0.32), u_sorter_merge/_17271_/A 0.3229 ns (at most 0.32)
   fail wells: 2 n-wells reach no tap (fill every row): 13.824,72.09 um, 13.824,1.35 um
   fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent); see /var/cache/rila-grs/build/signoff/grs_tile/mutants/mutants.csv
   fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent); see /var/cache/rila-grs/build/signoff/grs_tile/mutants/mutants.csv

   SIGNOFF FAIL grs_tile (not signed off): 22 passed; failed: mutants, structure, lvs, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures
-------

.. code-block:: text

   setup_slack_func_SS_ns   0.015414    hold_slack_func_FF_ns    0.00148
   setup_slack_shift_SS_ns  4.131912    hold_slack_shift_FF_ns   0.00148
   clock_arrival_clk_func_SS_ns 0.196   clock_arrival_clk_func_FF_ns 0.127
   cell_area_um2            6108.95     utilisation_pct          59.56
   power_mw                 17.44       leakage_power_mw         0.098
   ir_drop_pct              0.308       ir_drop_mv               2.158
   drc_violations           0           router_violations        0
   lines_percent            96.74       branches_percent         92.31
   mutants_percent          66.67       control_mutants_percent  55.0

The tile's own drop, 0.31% at the workload's power, is within its share
of 0.6%.

Misses
------

- ``structure``: the 120 cluster bits that the tile does not read (bits
  63:34 of each link: the sector bits of phi, quality and reserved) and the
  west copies' constant phi bit (``seam_w_out_data[32]``) were not listed.
  They are now listed bit by bit under ``[[allow]]`` with their reasons,
  and ``signoff run --only structure`` passes (7 of 7 items, 48 s).
- ``electrical``: five pins over the 0.32 ns slew limit at FF, the worst at
  0.3235 ns on ``u_sorter_merge``, in both modes. An ECO on the routed tile
  is to mend them.
- ``lvs``: two n-well pieces, at (13.824, 72.09) and (13.824, 1.35) um,
  reach no tap, in the top and bottom rows 13.8 um from the west edge.
- ``mutants``: the tile's bench caught 20 of 30 mutants and 11 of 20 in
  control logic. The survivors are in the configuration registers'
  counters and clears (``grs_tile_regs.sv``), the sorter's compares
  (``grs_sorter_rank.sv``, ``grs_sorter_merge.sv``), a converter's table
  word and reset gate (``grs_converter.sv``) and the east seam queue's
  count (``grs_seam_classifier.sv``). The tile's bench needs tests that
  reach them.

Each miss stands in ``signoff/pending``.
