First layout of release 1.2
===========================

Run ``signoff_0b4df7a``: the stages of ``make signoff`` on one build, from
an empty ``build/`` (a link to a folder under ``/var/cache``), at the
thread counts that the make files pin. The tile was built at d7a7d3b and
the top at 0b4df7a (its first layout stopped in re-timing, run
``top_channels``); every stage of both levels was run by make, and the tile's
stages were not rerun at 0b4df7a because their inputs' content is the
same. The project checks and the top's sign-off then ran on the final top
in the order of ``scripts/signoff_run.sh``, started by hand since the
hand-off step's scripts were still changing.

Stage times (s, from the make logs): tile synthesis to global route and
early views 580, tile detailed route to final views 5,006 (detailed route
4,709), top placement 81, trees and global route 957, re-timing 1,019,
detailed route 1,900, Vt ECO 57, hold pass 1 1,195, extraction 18, hold
pass 2 1,033, final 21, GDS 20.

.. code-block:: text

   SIGNOFF PASS grs_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   FAIL  clocks       11 of 13 items passed, 973 s
           fail slew/func/TT: 158.83 ps (at most 60), u_seam_ring.eastward_first_data[119]_reg/CLK; 1 of 2363 pins over
           fail slew/shift/TT: 158.83 ps (at most 60), u_seam_ring.eastward_first_data[119]_reg/CLK; 1 of 2363 pins over
   SIGNOFF FAIL grs_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures equal those of the earlier whole runs (setup +32.0 ps
at SS, hold +6.1 ps at FF), with the new figure
``bench_mask_events_checked`` 14.

The top: 5,362 cells synthesized, 24,119 placed; setup +12.5 ps at SS
(mode func), hold +8.3 ps at FF (mode shift; +10.1 ps in func), with the
20 ps port skew in the uncertainty of every path between ``clk`` and
``axi_clk``. Worst data slew 28.43 ps against 30 ps at a tile input. DRC:
0 router violations, 0 markers of the kit's deck on 227 of 1,134 windows.

Every project check passed: SLVT 2.53% (tile) and 1.91% (top, 461 of
24,119 cells), utilization 54.03%, channels 9.936 um, clock insertion
564.8 ps (``u_tile4``) against 600 ps, four-state check, scan shift 16 of
16 chains at both levels (3,203 to 3,212 flops at the top), ir-tiles
(worst ``u_tile3`` VDD 17.92 mV), flat timing 4 of 4 runs (worst setup
+21.8 ps at SS, group ``top_to_tile``; worst hold +1.8 ps at FF in mode
shift, group ``top``), and the hand-off with ``handoff-compare``.

Cause of the miss. ``u_seam_ring.eastward_first_data[119]_reg`` sits in
the channel between tiles 2 and 3 at x 467.7 um, west of the boundary of
segments 2 and 3 (x 474.37 um), so it is a sink of segment 2. The segment
tree's sink clustering put it on ``clknet_leaf_18_clk_segment2_root_net``,
whose buffer and 23 other sinks sit in the channel between tiles 1 and 2
at x 310 to 317 um, 153 um away. Leaf 17 of the same segment drives 29
registers at x 467.5 to 472.4 um, 3.6 um from the flop. Leaf 18 of
segment 3 also had one sink 106.9 um from its buffer, within the limit.

Fix: the clock sink ECO of run ``signoff_05aa312`` (``flow/top/clock_fix.tcl``).
