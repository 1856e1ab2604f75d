Release 1.1 function checks
===========================

Run: ``make function-link-mask SIGNOFF_JOBS=6``, that is
``signoff run signoff/grs_top_link_mask.toml --only lock,design,bench,mutants,coverage -j 6``
(signoff 1.6d), on the patched copy of the sources that
``make link-mask-src`` writes from ``eco/`` at commit ef98371. At 4 jobs
beside the top's route: bench 95 s, coverage 109 s, mutants 550 s. The run
on the patch of commit 9e71f6c, before the frame marks got their own
registers, gave the same verdicts and survivors.

Result
------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 550 s
   figures: bench_workload_start_ns=679 bench_workload_end_ns=1900 bench_tile_clusters_per_cycle=4
     bench_event_latency_cycles=15 bench_track_latency_cycles=2 bench_mask_events_checked=14

Coverage is 99.301% of lines (568 of 572) and 98.895% of branches (179 of
181). Mutants: 29 of 30 caught over all modules (one more proved
equivalent by signoff and replaced), 18 of 20 in control logic.

The workload run keeps ``LINK_MASK`` at 0, and its figures equal release
1.0's (run ``signoff_fb7340b``): 4 clusters per tile per cycle, event
latency 15 cycles, track bus 2 cycles. The bench of release 1.1 also gave
the same workload figures on release 1.0's RTL.

The mask tests extend three existing runs, since a bench has at most
twelve: ``+test=config`` (the register, one link, the four links of tile 5,
all 32, unmasked again, and write responses 2 cycles before, at, and 2 and
4 cycles after a word 0), ``+test=reset_core`` and ``+test=reset_axi``
(each reset alone with a mask set, a write and read in the first ready
cycle after it, and the odd offsets from a word 0). Each was seen to fail
on a damaged copy of the RTL: a boundary one cycle early, a copy loaded one
cycle late, a register not cleared by ``axi_rst_n``, a register also
cleared by the core reset, and a partial strobe that writes.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Reason
   * - 6, bit 4 of ``scaled`` stuck at 1 in the compare with
       ``HALF_WIDTH_MAX`` of tile 6, link 1's converter
     - equivalent
     - A 10-bit value is above 127 exactly when bit 9, 8 or 7 is set, so
       the compare never depends on bit 4. Yosys proves the converter with
       the compare on ``scaled | 16`` equal to the original (``equiv_make``,
       ``equiv_simple -seq 3``, ``equiv_induct``, 1,223 of 1,223 cells), and
       the same flow with bit 7 forced fails, as it must. signoff's own
       proof of the mutant ran out of its time on the whole design.
   * - 95 and 103, the gate enable of a counter of tile 2 and of tile 6
       stuck at 1
     - equivalent
     - The counter is then clocked in every cycle and loads its own value
       plus a step of 0, as for mutant 104 of the tile's mutant run
       (``mutants_tile``). The prover did not settle it within its time.

No test was added, because no input reaches any of the three.
