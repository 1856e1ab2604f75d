Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the requirements and the
plan alone. Each row gives the failing case, its severity, the fix now in the
specification or the design, and the test or run that covers it. A test named
``+test=NAME`` is a run of the top-level testbench. The README says which of
these tests and runs pass at its commit.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The edge that closes event ``e`` also merges slot 0 of event ``e+1``.
       Clearing the fill list on that edge drops up to six slot-0 newcomers of
       every back-to-back event, and keeping the list instead carries ``e``'s
       entries into ``e+1``.
     - high
     - On the close edge the drain list takes the fill list, and the fill list
       takes slot 0's newcomers merged into an empty list.
     - ``+test=r1_slot0``: the event's highest ET on link 0 in slot 0 and in
       seam slot 0 from each side, events back to back. Placed timing of the
       merge loop with the empty-list select.
   * - R2
     - With the offset-times-factor multiply, saturation, window and seam
       decision in one converter stage, the stage needs about 1,000 to
       1,100 ps at SS against 913 ps.
     - high
     - Three converter stages: the multiply with scale and saturation has a
       stage of its own. Latency grows by one cycle.
     - Placed timing at SS of the converter stages in the trial placement.
   * - R3
     - With each handshake end reset only by its own domain, a core reset
       after an odd number of accesses replays the last one, and an AXI reset
       makes the core act on reset-valued address and data. An access caught
       by a core reset never gets a response.
     - high
     - Both ends of every handshake are held in reset while either domain is
       in reset. A tile access caught by a core reset is answered with
       SLVERR.
     - ``+test=reset_core``, ``+test=reset_axi`` and ``+test=r3_odd_even``:
       each reset alone in mid-traffic, after an odd and an even number of
       accesses, and an access in the first cycle after each reset ends.
   * - R4
     - The plan dropped link words during an AXI reset and sent
       ``axi_rst_n`` to the tiles, which have only ``rst_n``. Folding it into
       ``rst_n`` clears every tile's tables and lists on an AXI reset alone.
     - medium
     - ``axi_rst_n`` stays in the top and resets only the AXI slave. Link
       words are dropped only during a core reset.
     - ``+test=reset_axi``: every event's list checked through the AXI reset,
       and a table read afterwards.
   * - R5
     - Periods of 941.18 and 1882.35 ps are not exactly 2:1, so the timer
       finds no common period and gives every ``axi_clk`` to ``clk`` path a
       window of 0.01 ps.
     - high
     - Both periods come from one variable in the SDC, and the testbench
       makes ``axi_clk`` by dividing ``clk``.
     - ``signoff run --early`` on ``grs_top``, then the full timing run in
       mode ``func``.
   * - R6
     - With a seam tail of 2 cycles and an 8-deep queue, copies within the
       cap were lost depending on arrival order: four copies in the last word
       lose one, and a burst over three cycles overflows the queue.
     - high
     - Tail ``T = 4``, seam caps of 0 to 6 per direction and event, queue
       depth 8. The specification proves both bounds. Fallback ``T = 3``
       with caps up to 5.
     - ``+test=r6_tail``: four copies in each of the last two words, and the
       cap reached in the first two words while the previous event's tail
       drains. The workload's latency figure.
   * - R7
     - 256 track-bus flops cannot stand in one row at their pins: 346 um of
       scan flops against a 130 um edge.
     - medium
     - Three staggered rows per stage, bit ``i`` in row ``i mod 3`` within one
       flop width of its pin.
     - The trial placement's picture and the floorplan check script, which
       reads the track registers' positions.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Port delays counted from the ``clk`` port leave the input registers
       about 150 ps short of hold once a tree of 200 ps (FF) to 370 ps (SS)
       is built, and leave ``list_*`` about 120 ps for clock-to-output, tile,
       band and port buffers. Ideal-clock placement shows neither.
     - high
     - Port budgets count from the mean clock arrival at the registers, so
       the tree's insertion delay is outside them. The specification limits
       the tree from the ``clk`` port to any tile register to 300 ps at SS.
     - The top's clock tree and flat timing across the hierarchy, at SS and
       FF, with the ports' hold and output paths. Not built yet.
   * - S2
     - A one-cycle ``rst_n`` sampled between two ``axi_clk`` edges resets the
       core end of a handshake but not the AXI end. The core then replays an
       access, or the AXI end takes the cleared acknowledge for a completion
       and answers OKAY.
     - high
     - The top stretches every low sample of ``rst_n`` to two core cycles
       before it resets anything, so an ``axi_clk`` edge always sees it.
     - ``+test=reset_core``: one-cycle resets at both ``clk`` phases with an
       access in flight.
   * - S3
     - A one-cycle ``axi_rst_n`` clears the slave while a tile read is still
       in the fan-out. A new read then takes the old read's data with OKAY.
     - high
     - After an AXI reset the core end stays busy for the fan-out's fixed
       latency and drops what returns, and the slave keeps its readies low
       until the core end is idle.
     - ``+test=reset_axi``: a one-cycle ``axi_rst_n`` with a tile read in
       flight, then a new read.
   * - S4
     - The frame counter starts at the end of reset, and no port carries the
       links' event boundary. A release of ``rst_n`` at any cycle other than
       the one that lines up with word 0 mixes two events in every list from
       then on.
     - medium
     - The specification requires ``rst_n`` to be released exactly 6 cycles
       before an event's word 0, and states which word is taken first.
     - ``+test=frame_align``: link framing that runs on through a core reset,
       released as required.
   * - S5
     - The routed ``clk`` tree reaches the latest tile register 566 ps after
       the port at SS (tile pins at 376.5 to 387.4 ps, then up to 178.8 ps
       inside the tile), against the 300 ps of S1. The estimate after the
       tree was about 525 ps (run ``top_cts``). The port buffer, clock
       multiplexer, leaf buffer and tile alone take 274 ps, which leaves
       26 ps for the 0.555 mm of trunk to the farthest tiles.
     - medium
     - The specification derives the limit from the trunk. The entry, 0.555 mm
       of repeated trunk at 0.527 ns/mm, the leaf and the tile's latest
       register give 566 ps, and an allowance of 34 ps, less than one
       repeater stage, sets the limit at 600 ps at SS. Port budgets stay
       outside the insertion. The 5% derates on it cost up to 47 ps of setup
       and 32 ps of hold on the port paths into the tiles, and 56 ps and
       38 ps between ``clk`` and ``axi_clk`` registers, and 55.5 ps and
       37.9 ps on ``rst_n``, the worst port hold at 9.2 ps. Sign-off
       includes them, and 3,167 calorimeter and track inputs carry a hold
       buffer for them. Outputs gain a credit of 38.4 ps at SS and 25.1 ps
       at FF from the reference register's derate; counted from the mean,
       ``scan_out`` of tile 7's chain 2 misses by 22.2 ps in mode func,
       where nothing reads it. ``make check-clock-insertion`` measures the
       limit on every sign-off run.
     - Run ``top_clock_insertion``: stage delays, tile pins and the derates'
       cost at SS and FF on the signed-off top. Run ``signoff_top_fix``:
       every path with the derates. Run ``flat_timing_eco``: the derates on
       the tile's own tree, where flat timing fails ``scan_in[15]`` into
       tile 0 by 22.8 ps at SS in mode func and holds 7 to 10 ps below the
       view at the tile's edge. Run ``signoff_2a89544``: the latest tile
       register at 544.4 ps at SS against 600 ps, and flat timing meets
       every group in both modes. Run ``signoff_fb7340b``: 557.6 ps, and
       flat timing meets every group in both modes.
