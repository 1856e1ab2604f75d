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

Link mask review
----------------

The link mask (specification, Link mask) changes the
architecture, so it was reviewed again by a reader who had only the
requirements and the changed specification. The testbench writer, who
worked from the same documents, added row M9. Each row's fix is in the
specification and the interface description. The tests are runs of the
project's testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The copy is loaded at edge ``r + 6``, which would also be the tile's
       last reset edge. With the clear taken at the tile's own reset edges
       the clear wins, and the first event after a core reset runs
       unmasked with a mask set.
     - high
     - The copy is cleared by the tile's ``rst_n`` pin, which is one cycle
       ahead of the tile's registers, so edge ``r + 6`` loads it. The
       specification states the clear and the load edge.
     - ``+test=reset_core``: a core reset with a mask set, and the first
       two events after it use the kept value; the same run fails on a copy
       that is also cleared at edge ``r + 6``.
   * - M2
     - The rule "word 0 in cycle ``b + 1`` or later" is exact only if the
       register changes at the edge at which ``s_axi_bvalid`` rises. A
       register written two cycles before its response gives two events
       the new value that the rule gives the old one.
     - medium
     - The specification states that the register takes the value at the
       edge at which ``s_axi_bvalid`` rises.
     - ``+test=config``: responses 2 cycles before, at, and 2 and 4 cycles
       after word 0, each event checked to the cycle;
       ``+test=reset_core`` and ``+test=reset_axi``: the odd offsets.
   * - M3
     - At power-up with ``rst_n`` released before any AXI reset, the copies
       load an undefined register at edge ``r + 6`` and drive unknown
       valids into every tile.
     - medium
     - The specification and the integration notes require ``axi_rst_n``
       to be sampled low at an ``axi_clk`` edge no later than ``clk`` edge
       ``r + 5`` of the first core reset.
     - ``make xcheck``: the four-state simulation of the RTL, with both
       resets from the first cycle.
   * - M4
     - The ``clk`` tree reaches only the band, so a copy on an existing
       leaf sits about 73 um from its gate in the south strip. Neither the
       register-to-copy hold at edge ``b`` nor the copy-to-tile-pin hold
       at the load edge was in the timing classes.
     - medium
     - The specification places the copies in the band, their outputs
       running down a channel between two tiles to the gates, and names
       both paths as timing classes of their own.
     - ``signoff run signoff/grs_top.toml`` (slack in both modes at SS and
       FF) and ``make flat-timing``.
   * - M5
     - A write with a partial strobe is answered with SLVERR, yet has a
       cycle ``b`` to which the rule gives a new value; the rule has no
       end, and "as last written" is wrong after an AXI reset.
     - low
     - The rule counts OKAY writes only, holds until the next OKAY write
       or AXI reset, and a read returns the value as last written or reset.
     - ``+test=config``: strobes 0, 7, E and 8 give SLVERR and change
       nothing; ``+test=reset_axi``: a read in the first ready cycle after
       an AXI reset returns 0.
   * - M6
     - An AXI reset alone clears the register, so every masked link is
       back in the trigger from the next event, with its tables and caps
       untouched.
     - low
     - Intended, as the register is reset by ``axi_rst_n``. The interface
       description and the integration notes say to write the register
       again after an AXI reset.
     - ``+test=reset_axi``: AXI resets 2 and 1 cycles before, at, and 1
       cycle after word 0 with a mask set, each event checked.
   * - M7
     - The gate's budget was quoted as 565 ps, without the 28.2 ps of
       setup uncertainty.
     - low
     - The specification quotes 536.9 ps.
     - ``signoff run signoff/grs_top.toml``: setup of the ``cal_valid``
       inputs at SS.
   * - M8
     - Events are 54 cycles long, so within one core reset every word 0
       falls on the same ``axi_clk`` phase, and ``b`` can equal a word 0's
       cycle or the cycle before only after a release at the other phase.
       A bench with one phase tests only half of the rule.
     - low
     - The interface description states it.
     - ``+test=config`` covers the even offsets, ``+test=reset_core`` and
       ``+test=reset_axi`` the odd ones after a release at the other phase.
   * - M9
     - "From that edge it takes no transfer" at the core reset reads as if
       no handshake completes at the edge at which the slave sees the
       reset. A transfer whose ready rose one ``axi_clk`` cycle before is
       taken at that edge.
     - low
     - The interface description says that such a transfer is taken and
       answered with SLVERR if it crosses to the core, and as usual if it is
       served in the ``axi_clk`` domain.
     - Not covered: the bench offers transfers only after the slave has
       seen the reset.

