Hand-off views and the IR report on the stage-by-stage databases
================================================================

Run ``handoff_views``: ``make handoff``, ``make views``, ``make ir-tiles``
and their failing cases, on the final databases of ``tile_eco_vt``
(``build/grs_tile``) and ``top_route_fix`` (``build/grs_top_r3``), with the
scripts of this change on top of commit c129f63. Every step ran at one
thread, into a build folder of its own. The whole ``make signoff`` run
will write the same views and report from its own databases, and its
figures replace these.

.. code-block:: text

   make handoff TILE_DIR=build/grs_tile TOP_DIR=build/grs_top_r3 HANDOFF_DIR=build/h_handoff/handoff HANDOFF_THREADS=1
   make views ... VIEWS_DIR=build/h_handoff/views
   make handoff-bad ...
   make ir-tiles IR_DIR=build/h_handoff/ir IR_TOP_DB=build/grs_top_r3/6_final.odb IR_TILE_DB=build/grs_tile/6_final.odb \
       IR_CORES=1 IR_TOP_JOBS=1 IR_TOP_THREADS=1 HANDOFF_DIR=build/h_handoff/handoff
   make ir-tiles-bad (same variables)

The working tree's tile scripts had changed since ``build/grs_tile`` was
built, so ``tile-views`` would have placed and routed the tile again
inside the signed-off folder. The runs therefore named the tile's three
timing models with ``-o``, which leaves them as they stand; every other
view was built by the targets as committed.

Views
-----

The first pass wrote all 22 views in 388 s: the two tile SDC files took
58 s each, each top timing model 51 to 64 s, each top SDC about 40 s and
the top's abstract 17 s. The rest are copies.

.. code-block:: text

   handoff:     73627290 bytes  build/h_handoff/handoff/grs_tile/grs_tile.gds
   handoff:       168688 bytes  build/h_handoff/handoff/grs_tile/grs_tile.lef
   handoff:       783265 bytes  build/h_handoff/handoff/grs_tile/grs_tile_ss.lib
   handoff:       782325 bytes  build/h_handoff/handoff/grs_tile/grs_tile_tt.lib
   handoff:       781824 bytes  build/h_handoff/handoff/grs_tile/grs_tile_ff.lib
   handoff:      7978489 bytes  build/h_handoff/handoff/grs_tile/grs_tile.v
   handoff:     77903470 bytes  build/h_handoff/handoff/grs_tile/grs_tile.spef
   handoff:       474421 bytes  build/h_handoff/handoff/grs_tile/grs_tile_func.sdc
   handoff:       486370 bytes  build/h_handoff/handoff/grs_tile/grs_tile_shift.sdc
   handoff:       168747 bytes  build/h_handoff/handoff/views/grs_tile.lef
   handoff:       783353 bytes  build/h_handoff/handoff/views/grs_tile_ss.lib
   handoff:       782412 bytes  build/h_handoff/handoff/views/grs_tile_tt.lib
   handoff:       781910 bytes  build/h_handoff/handoff/views/grs_tile_ff.lib
   handoff:    165965638 bytes  build/h_handoff/handoff/grs_top/grs_top.gds
   handoff:      1105209 bytes  build/h_handoff/handoff/grs_top/grs_top.lef
   handoff:      4587984 bytes  build/h_handoff/handoff/grs_top/grs_top_ss.lib
   handoff:      4581788 bytes  build/h_handoff/handoff/grs_top/grs_top_tt.lib
   handoff:      4576868 bytes  build/h_handoff/handoff/grs_top/grs_top_ff.lib
   handoff:      2344071 bytes  build/h_handoff/handoff/grs_top/grs_top.v
   handoff:     53275446 bytes  build/h_handoff/handoff/grs_top/grs_top.spef
   handoff:      2949653 bytes  build/h_handoff/handoff/grs_top/grs_top_func.sdc
   handoff:      3026483 bytes  build/h_handoff/handoff/grs_top/grs_top_shift.sdc
   handoff: PASS, 22 views written

A second ``make handoff`` after the abstract script changed wrote the
abstract alone, in 18 s, and a last one into an empty folder with the
scripts as committed took 320 s and gave the same files, byte for byte. Each top timing model reports the slack of its
corner as it is written; the figures agree with the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - ``signoff_top_fix``, mode ``func``
   * - SS
     - +5.4
     - +34.5
     - +5.4, +34.5
   * - TT
     - +180.2
     - +18.0
     - +193.0, +18.0
   * - FF
     - +271.8
     - +4.2
     - +287.3, +4.2

The TT and FF setup figures are 13 and 16 ps below sign-off's, whose worst
paths at those corners run from ``scan_in[15]`` into tile 0. Sign-off
extracts the wires afresh, where the models read the flow's SPEF; the
cause was not traced further.

The first top abstract had supply pins only at the die edge (M1, M2 and
M8 stubs), because the top's grid was built without pins. The abstract
script now makes the 125 ``VDD`` and 126 ``VSS`` M9 straps pins of their
nets in its session, and the abstract covers M1 to M9 over the whole die.
The LEF files, the head-lined Liberty files and the top's models read in
OpenROAD without error.

``make views VIEWS_DIR=build/h_handoff/views`` copied the four head-lined
tile views in 0.2 s, and ``signoff run --only rebuilt`` on a copy of the
tile's configuration with four ``[[rebuilt]]`` entries, pointed at that
folder, gave ``PASS rebuilt 4 of 4 items passed``.

Failing cases
-------------

``make handoff-bad`` lists a copy of the tile's views with
``grs_tile_ff.lib`` emptied and ``grs_tile.spef`` removed:

.. code-block:: text

   handoff: build/h_handoff/handoff/bad/grs_tile_ff.lib is empty
   handoff: build/h_handoff/handoff/bad/grs_tile.spef is missing
   handoff: FAIL, views missing or empty
   handoff-bad: the listing failed the damaged folder

``make handoff-views`` with ``TOP_DIR`` on an empty folder stopped with
exit code 2 on ``No rule to make target
'.../no_top/6_final.gds'``, after the tile's two SDC files.

``make ir-tiles-bad`` on the top without its M8 straps failed as expected
on all seven expected lines (235 s, and 335 s when run again on the final
scripts), and named every instance and rail with ``has no top drop and no
worst point``.

IR report
---------

``make ir-tiles`` ran the eight tile instances one after another (about
2.5 minutes each) and the two rails of the top (3.5 minutes each, 4.1 GB
at most), 1,570 s in all. The drops equal those of ``own_checks_eco`` to
the last digit.
Excerpt of ``build/handoff/ir_tiles.rpt``:

.. code-block:: text

   Corner         typical (TT), 0.70 V
   Power          1.25 times the peak workload's power
   Limit          3.0% of the supply, 21.00 mV per rail, top and tile together

   Activity source
     The testbench's workload test (+test=workload): every link valid in every cycle, the seam
     caps reached in every tile and direction of every event, and random data on the track bus.
     Window 679 to 1900 ns, events 13 to 36, 4.000 clusters per tile and cycle (workload.log).

     level          mW  sources matched by name       pins annotated
     u_tile3     27.67  6907 of 6907 (100.00%)        6907 of 152507 (4.53%)
     top VDD     12.08  9942 of 9944 (99.98%)         9942 of 68735 (14.46%)

   instance rail   top mV  tile mV total mV % supply  verdict  worst point (um)      layer
   u_tile0  VDD     10.88     3.18    14.06     2.01  PASS     (73.872, 54.810)      M1
   u_tile2  VSS     12.15     2.71    14.86     2.12  PASS     (363.690, 63.180)     M1
   u_tile3  VDD     12.48     3.18    15.65     2.24  PASS     (544.320, 54.810)     M1
   u_tile3  VSS     11.69     2.71    14.40     2.06  PASS     (520.506, 63.180)     M1
   ir-tiles: PASS, worst 15.65 mV (2.24% of 0.70 V) at u_tile3 VDD, limit 21.00 mV

The trace and the activity files were taken from the earlier run in
``build/ir_check``; no source of the testbench or the RTL has changed
since they were made.

Scan chains
-----------

The chain table of the integration notes comes from the trace of the
final netlists in ``own_checks_eco`` (``make scan-sim-top``, whose record
quotes chains 0 and 15 alone). The trace's lines for every chain:

.. code-block:: text

   trace: chain 0: 3199 flops (382 + 143 + 382 + 382 + 382 + 382 + 382 + 382 + 382), inverting
   trace: chain 1: 3207 flops (383 + 143 + 383 + 383 + 383 + 383 + 383 + 383 + 383), inverting
   trace: chain 2: 3199 flops (382 + 382 + 143 + 382 + 382 + 382 + 382 + 382 + 382), inverting
   trace: chain 3: 3207 flops (383 + 383 + 383 + 143 + 383 + 383 + 383 + 383 + 383), inverting
   trace: chain 4: 3207 flops (383 + 383 + 383 + 143 + 383 + 383 + 383 + 383 + 383), inverting
   trace: chain 5: 3199 flops (382 + 382 + 382 + 143 + 382 + 382 + 382 + 382 + 382), inverting
   trace: chain 6: 3207 flops (383 + 383 + 383 + 383 + 143 + 383 + 383 + 383 + 383), inverting
   trace: chain 7: 3208 flops (383 + 383 + 383 + 383 + 144 + 383 + 383 + 383 + 383), non-inverting
   trace: chain 8: 3199 flops (382 + 382 + 382 + 382 + 143 + 382 + 382 + 382 + 382), inverting
   trace: chain 9: 3207 flops (383 + 383 + 383 + 383 + 143 + 383 + 383 + 383 + 383), inverting
   trace: chain 10: 3199 flops (382 + 382 + 382 + 382 + 382 + 143 + 382 + 382 + 382), inverting
   trace: chain 11: 3207 flops (383 + 383 + 383 + 383 + 383 + 143 + 383 + 383 + 383), inverting
   trace: chain 12: 3207 flops (383 + 383 + 383 + 383 + 383 + 383 + 143 + 383 + 383), inverting
   trace: chain 13: 3199 flops (382 + 382 + 382 + 382 + 382 + 382 + 143 + 382 + 382), inverting
   trace: chain 14: 3207 flops (383 + 383 + 383 + 383 + 383 + 383 + 143 + 383 + 383), inverting
   trace: chain 15: 3208 flops (383 + 383 + 383 + 383 + 383 + 383 + 383 + 144 + 383), non-inverting
   trace: 16 of 16 chains traced, 3199 to 3208 flops

Not checked
-----------

- ``make handoff`` as ``make signoff`` runs it, with ``tile-views`` free
  to run, and the ``[[rebuilt]]`` entries against ``views/`` itself,
  which stays empty until the whole run's views are copied.
- The hand-off SDC files were not read back into a timing run.
