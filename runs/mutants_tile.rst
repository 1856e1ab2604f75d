Tile mutant run
===============

Run: ``signoff run signoff/grs_tile.toml --only lock,design,bench,mutants -j 4``
(signoff 1.6d) on commit 2204747, with the tile's bench given the top's
twelve runs. Bench 167 s, mutants 298 s.

Cause
-----

The tile's sign-off run (``signoff_tile``) caught 20 of 30 mutants over all
modules and 11 of 20 in control logic. The tile's bench ran only ``+test=workload``. That run
writes the converter tables once before traffic and never reads a counter,
never resets the core under traffic, and draws ETs over the whole range, so
the sorter's compares rarely meet two values that differ only in their lower
bits. The survivors sat in those places: the counters and their clears, the
table words, the seam caps and the compare trees of the rank and merge
stages.

Fix
---

The tile's bench now runs the same twelve tests as the top's bench, from
``+test=workload`` to ``+test=fill_levels``, and its ``seconds`` key is
40, as in the top's. The testbench itself is unchanged. The twelve runs took
17.8 s of simulation in this run and 19.0 s in the top's bench run.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 167 s
   FAIL  mutants      2 of 3 items passed, 298 s
           fail pending/*: nothing fails under the pending row grs_tile:mutants: remove the row
           note: survivor 104 (control): rtl/tile/grs_tile_regs.sv:257: '(|step[index]) | clear' stuck at 1 ...
           note: survivor 107 (control): rtl/tile/grs_tile_regs.sv:289: u_tile_regs.cfg_rvalid stuck at 1
   mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules
     - 20 of 30 (66.7%)
     - 30 of 30 (100%)
   * - Control logic
     - 11 of 20 (55%)
     - 18 of 20 (90%)

Both bars are met. The check still fails, because the pending row for the
tile's mutants no longer covers a miss and must be removed.

The tool places the mutated tile at all eight instances, so a mutant can be
caught through any tile. Mutant 93, for example, was caught by a read of
tile 3's ``FANIN_DROPPED`` after a clear.

The top's bench uses the same testbench, and
``signoff run signoff/grs_top.toml --only lock,design,bench,coverage -j 3``
passed after the change: bench 17 of 17 items, lines 99.281% and branches
98.844%.

Survivors
---------

Each survivor of the earlier run was repeated by hand with the mutant bench
of this run, once for each of the twelve runs, and the bench was also run with
no mutant on. The table lists the runs that fail on each mutant.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Caught by
   * - 0, a factor entry bit of converter 3 stuck at 0
     - killable
     - ``config``, ``random`` seed 2
   * - 3, any write clearing ``LINK_WORDS`` of link 3
     - killable
     - ``config``, ``random`` seeds 1 and 2
   * - 4, an inverted drop flag in the east seam's capped count
     - killable
     - ``config``, ``random`` seeds 1 and 2
   * - 11, an offset table word of converter 0 kept through reset
     - killable
     - ``config``, ``frame_align``
   * - 15, an inverted bit of link 1's fan-in count
     - killable
     - ``ties``, ``random`` seeds 1 and 2
   * - 16, a stuck bit in converter 3's ET bin
     - killable
     - ``config``, ``frame_align``, ``random`` seeds 1 and 2
   * - 20, bit 2 of the east seam cap stuck at 1
     - killable
     - ``config``, ``r6_tail``, ``random`` seeds 1 and 2
   * - 23, merge compare of entry 8 with newcomer 3
     - killable
     - ``ties``, ``r6_tail``, ``reset_core``
   * - 26, rank compare of link 0 with the east seam, bit 2
     - killable
     - ``ties``, ``fill_levels``, ``reset_axi``
   * - 29, rank compare of link 3 with the west seam, bit 8
     - killable
     - ``r1_slot0``, ``r6_tail``, ``reset_axi``, ``reset_core``
   * - 93, no clear of ``FANIN_DROPPED``
     - killable
     - ``config``
   * - 98, ``EVENT_COUNT`` never counting
     - killable
     - ``config``, ``random`` seeds 1 and 2
   * - 100, a clear of ``EVENT_COUNT`` lost outside a close
     - killable
     - ``config``
   * - 101 and 102, merge compare of entry 1 with newcomer 0
     - killable
     - ``r3_odd_even``, ``r6_tail``, ``reset_axi``, ``reset_core``, and
       ``fill_levels`` or ``ties``
   * - 104, the gate enable of ``LINK_WORDS`` of link 1 stuck at 1
     - equivalent
     - none
   * - 106, ``LINK_WORDS`` of link 1 cleared while out of reset
     - killable
     - ``config``, ``random`` seeds 1 and 2
   * - 107, the tile's ``cfg_rvalid`` stuck at 1
     - not observable at the top
     - none
   * - 108, ``SEAM_E_SENT`` never selected
     - killable
     - ``config``, ``random`` seeds 1 and 2

No new test was needed, because every killable survivor fails at least one
of the top's existing runs.

Mutant 104 clocks the counter in every cycle. The counter then loads its
own value plus a step of 0, so nothing changes. The prover did not settle it
within its time, as with the same kind of mutant in the first mutant run.

Mutant 107 changes only the tile's ``cfg_rvalid`` port. The configuration
fan-out uses that bit only to merge the tile's ``cfg_rdata``, which the tile
already drives to 0 whenever it is not answering a read. A read of another
tile therefore merges 0 from this tile, and nothing at the top's ports
changes. Only a bench with the tile itself as ``dut`` can see it. The
control draw meets its bar without it.

Not run
-------

The tile's ``coverage`` and ``gatesim`` checks were not run with the twelve
runs. Gate simulation repeats every run from four starts on two netlists,
so it will take far longer than with the workload alone (17.8 s of RTL
simulation against 0.9 s).
