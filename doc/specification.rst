Rila-GRS specification
======================

Rila-GRS reshuffles calorimeter clusters into sector-local track-matching
candidates for a Level-1 trigger correlator. The block has eight identical
sector tiles (``grs_tile``), one per 45-degree phi sector, and shared top logic
(``grs_top``). Each tile takes four calorimeter links, opens a phi window for
every cluster, copies clusters whose window crosses a sector edge to the
neighbouring tile, and keeps the event's ``N`` highest-ET candidates in a
double-buffered sorted list that drains one candidate per cycle. The top holds
the AXI4-Lite slave, the configuration fan-out, the seam ring with its wrap,
the event-frame counter, the reset pipelines and the output streams. The kit is
ASAP7 and the core clock is 1.0625 GHz.

Ports, registers and what is seen at them are given in the interface
description. This document gives the function, the
pipeline, the clocking and the physical plan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - List depth ``N`` (``LIST_DEPTH`` in ``grs_pkg``)
     - 12 (allowed 12 to 20, set from trial synthesis)
   * - Words per event
     - 54
   * - Links per tile
     - 4
   * - Seam tail ``T``
     - 4 cycles
   * - Seam queue depth
     - 8 copies per direction
   * - Seam cap per event and direction
     - 0 to 6
   * - Fan-in cap per event and source
     - 0 to 63
   * - Converter tables
     - 16 x 8 bits offset, 16 x 8 bits eta factor, own pair per converter

The tile was planned at about 27,000 cells with ``N`` at 16. The first
synthesis of the full tile gave 46,038 cells at ``N`` = 16, 40,467 at 12 and
51,635 at 20, so ``N`` is 12, the depth that comes nearest the plan. Each
list entry costs about 1,400 cells, most of them in the merge's selects.

Data formats
------------

A cluster word is 64 bits. Fields not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``et``
     - transverse energy, unsigned
   * - 25:16
     - ``eta``
     - global eta index, two's complement
   * - 36:26
     - ``phi``
     - global phi index, 256 per sector; bits 7:0 are the sector-local phi
   * - 40:37
     - ``quality``
     - carried by the links, not used by the tile
   * - 63:41
     - reserved
     -

A candidate is 40 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``et``
     - cluster ET saturated at 16383
   * - 22:14
     - ``eta``
     - cluster eta saturated to the range -256 to 255
   * - 32:23
     - ``phi``
     - sector-local phi of the window centre, two's complement, in the
       receiving tile's frame
   * - 39:33
     - ``half_width``
     - window half-width

Conversion
----------

Every valid cluster gives one own candidate. Its fields are computed as
follows, with ``phi_local = phi[7:0]``:

#. ``bin`` is the position of the highest set bit of ``et`` (0 for ``et`` of
   0 or 1).
#. ``ring`` is ``min(|eta| >> 5, 15)``.
#. ``product = offset_table[bin] * eta_factor_table[ring]``. The eta factor
   is in units of 1/64, so 64 means 1.0.
#. ``half_width = min(product >> 6, 127)``.
#. The window is ``phi_local - half_width`` to ``phi_local + half_width``.
   It crosses the west edge when ``phi_local - half_width < west_bound`` and
   the east edge when ``phi_local + half_width > east_bound``, compared as
   signed numbers. Both can hold for one cluster when the bounds are narrowed.
#. A copy to the west neighbour carries ``phi = phi_local + 256``. A copy to
   the east neighbour carries ``phi = phi_local - 256``. ET, eta and
   half-width are the own candidate's.

Phi grows from west to east. Tile ``t``'s east neighbour is tile ``t+1`` and
its west neighbour is tile ``t-1``, with tile 7 and tile 0 joined by the
wrap.

Seam copies
-----------

The seam classifier of each direction takes the copies of one cycle in link
order (link 0 first). A copy is dropped when the event has already queued as
many copies in that direction as the seam cap allows, and the drop is counted.
The other copies enter an 8-deep queue. One copy per cycle leaves the queue to
the seam output register, and a copy that arrives at an empty queue in a slot
where it may leave goes straight to the output register.

Copies of event ``e`` leave only in the 54 slots of ``e``'s seam frame. The
seam frame lags production by ``T = 4`` cycles: production of ``e``'s word
``k`` falls in slot ``k - 4`` of ``e``'s seam frame, so words 0 to 3 fall in
the last four slots of the previous event's frame, and the last four slots of
``e``'s frame fall on words 0 to 3 of ``e+1``. A copy made from word ``k`` can
therefore leave from slot ``max(k - 4, 0)`` on. Every queue entry carries the
parity of its event, and the head leaves only when its parity is that of the
current seam frame. The neighbour's sorter sees seam slot ``k`` together with
its own word ``k`` of the same event.

Bounds of the seam queue
~~~~~~~~~~~~~~~~~~~~~~~~

Two bounds hold for every cap from 0 to 6. First, every queued copy leaves
within its event's seam frame. Second, the queue never holds more than eight
copies.

For the first bound, the copies of one event leave in order of arrival, one per
slot, and no other event uses the event's slots. Consider the copies made from
words ``k`` to 53 for some ``k``. They arrive no earlier than slot
``max(k - 4, 0)`` and need no more than ``54 - max(k - 4, 0)`` slots to leave.
Their number is at most ``min(6, 4 * (54 - k))``. For ``k`` of 52 or less the
frame has at least 6 slots left from ``k - 4``, which covers the cap. For ``k``
of 53 there are 5 slots left and at most 4 copies. Since every suffix of the
event's copies fits in the slots that remain after it arrives, a queue that
sends one copy each slot empties the event by slot 53.

For the second bound, only two events can be in the queue at once: ``e-1``
during words 0 to 3 of ``e``, and ``e`` afterwards. Before word 0 of ``e``,
at most 4 copies of ``e-1`` remain, since they must leave in slots 50 to 53.
One leaves in each of the next four cycles. During words 0 and 1, ``e`` adds
at most 4 and then 2 copies (the cap is 6), so after word 1 at most
``2 + 6 = 8`` copies are held. After word 1, ``e-1`` loses one per cycle and
``e`` can add none beyond its cap until slot 0, so the count only falls. The
depth of 8 is therefore reached but never exceeded, and no copy within the cap
is lost.

With ``T = 3`` the same argument gives a cap of at most 5. That is the
fallback if a stage must be added between the converter and the sorter.

Sorter
------

The sorter keeps the current event's list, sorted by candidate ET from the
highest. In each sorter slot ``k`` of an event it takes up to six newcomers:
own word ``k`` of links 0 to 3, and seam slot ``k`` from the west and from the
east.

#. Fan-in caps: each source has a count of the candidates that it has given in
   this event. A newcomer is taken only while its source's count is below the
   source's cap. Refused newcomers are counted as fan-in drops.
#. Rank: the taken newcomers are sorted among themselves by ET. For equal ET
   they keep source order: link 0, 1, 2, 3, west seam, east seam.
#. Merge: the newcomers are merged into the list. For equal ET an entry
   already in the list stays ahead of a newcomer. The list keeps the first
   ``N`` entries, and the rest are lost without a count.

On the edge after slot 53's merge, which is also the merge edge of the next
event's slot 0, the drain list takes the fill list, and the fill list takes
the merge of slot 0's newcomers into an empty list. No newcomer of slot 0 is
lost, and nothing of the closed event stays in the fill list.

The drain list shifts out one entry per cycle for ``N`` cycles, entry 0 first.
The output register holds the head: ``list_first`` is 1 with entry 0,
``list_valid`` is 1 for an entry that holds a candidate, and ``list_data`` is 0
whenever ``list_valid`` is 0. An event with fewer than ``N`` candidates gives
cycles with ``list_valid`` at 0 at the end of its ``N`` cycles. Between drains
all three outputs are 0. The first event after a reset gives the first
``list_first``.

Pipeline
--------

Times are core-clock edges after a word is presented at the tile's ports.
Word ``k`` of an event is presented in cycle ``k`` and taken at edge 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - 1
     - link input
     - register the word, its valid and ``frame_start``
   * - 2
     - converter stage 1
     - ET bin and offset read, eta ring and factor read
   * - 3
     - converter stage 2
     - product, scale and saturate
   * - 4
     - converter stage 3
     - window, seam decision, own candidate, translated copies
   * - 5
     - seam classifier
     - cap, queue, seam output register
   * - 6, 7
     - top seam ring
     - two register stages on each directed link
   * - 8
     - seam input
     - register at the neighbour's edge
   * - 5 to 12
     - alignment delay
     - eight stages for the own candidates
   * - 13
     - sorter rank
     - caps and rank of the six newcomers
   * - 14
     - sorter merge
     - merge into the fill list
   * - 14 + 54
     - close
     - drain list takes the fill list; output register shows entry 0

Seam slot ``k`` is in the seam output register after edge ``k + 9`` and in the
neighbour's seam input register after edge ``k + 12``, the same edge at which
own word ``k`` leaves the alignment delay.

The event latency, from the cycle in which word 53 is presented to the cycle in
which entry 0 is at the ``list_*`` ports, is exactly 15 cycles: word 53 is
merged at edge 67, the close edge is 68, and the output register shows entry 0
in cycle 68. The limit is 16.

The track bus passes through two tile registers and no top register, so
``trk_out`` shows in cycle ``n + 2`` what ``trk_in`` had in cycle ``n``.

Clocks, modes and resets
------------------------

``clk`` runs at 941.176 ps. ``axi_clk`` runs at exactly twice that period and
is divided from ``clk`` outside the block, with its rising edges on alternate
rising edges of ``clk``. Both periods come from one variable in the SDC. Every
path between the two clocks is timed in one core period, and there is no
synchronizer. ``scan_clk`` (10 ns) is asynchronous to both and reaches every
register through two clock multiplexers at the top while ``test_mode`` is 1.
In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift``,
``test_mode`` is 1 and ``scan_en`` is an input timed on ``scan_clk``.

Core reset
~~~~~~~~~~

``rst_n`` is synchronous to ``clk`` and active low. The top registers it, and
stretches every low sample to two core cycles so that at least one
``axi_clk`` edge sees it. It then passes through two band stages to the
tiles, which register it at their pins. Every core register leaves reset in
the same cycle.

If ``rst_n`` is low in cycle ``r - 1`` and high from cycle ``r`` on, the
first link word taken is the one presented in cycle ``r + 6``. It is word 0 of
the first event, and ``frame_start`` reaches the tiles in that cycle. Link
words presented before cycle ``r + 6`` are dropped. This holds for a low
pulse of any length, one cycle included. The link source must
release ``rst_n`` exactly 6 cycles before an event's word 0: the tiles have no
other way to find the links' event boundary, and a release at any other cycle
mixes two events in every list from then on.

If ``rst_n`` is low in cycle ``x``, the tiles are in reset from edge ``x + 6``
on. From cycle ``x + 6`` the ``list_*`` and seam outputs are 0, and every
event whose list has not fully drained is lost. The tile registers, tables and
counters take their reset values, so the tables must be written again.

AXI reset
~~~~~~~~~

``axi_rst_n`` is synchronous to ``axi_clk``, stays in the top and resets only
the AXI slave and its global registers. The datapath and the tiles'
configuration run on through an AXI reset alone. A tile access that the AXI
reset catches is carried out or dropped as a whole, and its answer is
discarded: the core end of the handshake stays busy until the configuration
fan-out's fixed latency has passed, so no old answer can be taken for a new
access.

Both resets and the slave
~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave and the core exchange each tile access by toggle handshakes.
Both ends of every handshake are held in reset while either domain is in
reset, so a reset of one domain alone neither replays nor invents an access.
While either domain is in reset, and while the core end is busy with an
access that a reset caught, the slave holds ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` at 0. A tile access in flight when the
core reset begins is answered with SLVERR. The first transfer offered after
a reset is taken at the first ``axi_clk`` edge at which the slave is ready,
at most 16 ``axi_clk`` cycles after the later reset ends.

Link mask
---------

A noisy or dead calorimeter link can be taken out of
the trigger without a reload of its tile. Bit ``4t + l`` of the
``LINK_MASK`` register masks link ``l`` of tile ``t``. A masked link reaches
its tile with ``cal_valid`` at 0, so its words give no candidate, no seam
copy and no count in ``LINK_WORDS``, in the seam counters or in the fan-in
counts, in its own tile or in a neighbour. ``cal_data`` passes unchanged,
since the tile reads a word's data only with its valid.

The register is held in the AXI slave, in the ``axi_clk`` domain, and is
reset by ``axi_rst_n`` only, as ``CONTROL`` is. It takes a written value at
the edge at which ``s_axi_bvalid`` rises. A core-side copy of 32 registers
in the ``clk`` domain, four for each tile, takes the register at the edge
that ends the cycle before the tile's ``frame_start``, which is the cycle
of the event's word 53. The frame counter marks that cycle with a register
of its own next to each tile, loaded from the same launch stage as the
band's ``frame_start`` copies. The copy is cleared at every edge at which the
tile's ``rst_n`` pin is low. That pin is driven one cycle ahead of the
tile's own registers, so the copy is loaded at the edge before word 0 of
the first event after a core reset, and the load is not lost to the clear.
An AND gate for each link, between the ``cal_valid`` port and the tile pin,
clears the valid while the copy is set. Because the copy changes only at an
event boundary, every event is masked whole or not at all. The interface
description gives the exact cycle at which a write, or either reset, takes
effect.

``LINK_MASK`` has no defined value until the first AXI reset. At power-up,
``axi_rst_n`` must be sampled low at an ``axi_clk`` edge no later than
``clk`` edge ``r + 5`` of the first core reset, so that the first event reads
a cleared register.

The register feeds the copies directly. ``axi_clk`` edges are ``clk`` edges
of a fixed phase, so this path is timed in one core period, as every other
path between the two clocks is, and it needs no synchronizer. Its hold is
checked at the common edge: the copy that samples at edge ``b`` must still
see the old value. The gate adds one cell to the ``cal_valid`` inputs,
whose budget leaves 536.9 ps of the core period to the top and the tile
after the 28.2 ps of setup uncertainty.

The 32 gates sit in the strip south of the tiles next to the ``cal_valid``
pins. The clk tree reaches only the band north of the tiles, so the copies
sit in the band, and each copy's output runs to its gate down the channel
between two tiles, through a repeater at each end of the channel. A net
that ran over a tile would get repair buffers that no legal site can hold,
so the top's placement sends every net between the band and the south
strip down a channel (``flow/top/channels.tcl``).

Two paths are new in the timing classes. From the register to the copies
is an ``axi_clk`` to ``clk`` path in one core period, whose hold at the
common edge decides that word 0 in cycle ``b`` keeps the old value. From
the copy through the gate to the tile pin is a ``clk`` path into a tile
input, whose hold at the load edge keeps word 53 of the previous event on
the old mask. Sign-off times both in every mode and corner.

Floorplan
---------

The tile is a rectangle twice as wide as it is tall, sized from its
synthesized area at 54% utilization. The four converters stand in columns
from west to east, each above its link's pins on the south edge. The seam
classifiers sit at the north ends of the west and east edges, next to the seam
pins. The alignment delay, the sorter and the lists sit in the north centre
under the list pins. Each track-bus stage fills three staggered rows, stage 1
along the south edge and stage 2 along the north edge, and bit ``i`` sits in
row ``i mod 3`` within one flop width of its pins.

The die holds the eight tiles in one row from west to east, all in orientation
R0, with channels of at most 10 um. A band of top logic about 10 um tall runs
along the north side of the tiles. The ``cal_*`` and ``trk_in`` ports sit
straight under the tile pins that they feed, and ``trk_out`` and ``list_*``
sit straight above the band.

Power grid
----------

Supply enters only through the bump array: a 50 um grid with bump ``(i, j)``
at ``(25 + 50i, 25 + 50j)`` um, VDD where ``i + j`` is even. Each bump feeds
the M9 straps under a 20 um square centred on it. The top has M7 vertical, M8
horizontal and M9 vertical straps. The tile has M1 and M2 rails and M5
vertical and M6 horizontal straps, and its supply pins are its M6 straps.

The limit is 3% of the supply at 1.25 times the peak workload's power, which
is 2.4% at the workload's own power. It is shared as 0.6% inside the tile and
1.8% from the bumps to the tile pins.

Clock tree
----------

The top builds a balanced tree along the band to the eight tile ``clk`` pins,
one per tile at its north centre, and hangs its own registers on the nearest
branch. The top's registers are balanced against the tiles' registers by the
tile's insertion delay.

The insertion delay follows from the floorplan. ``clk`` enters at the north
centre, 549 um from the pins of tiles 0 and 7, and a balanced tree gives every
tile the delay of the farthest. The trunk is a binary tree of
``BUFx16f_ASAP7_75t_SL`` repeaters on M6, one every half tile pitch. Every
tile pin is reached through the port buffer, the clock multiplexer, seven
trunk stages over about 0.555 mm of wire and a leaf buffer. The insertion
from the ``clk`` port to the latest register of a tile is

.. code-block:: text

   L = t_entry + d * D + t_leaf + t_tile

The figures below are those of the path to tile 4, the longest, on the
signed-off top with its sign-off extraction (run ``top_clock_insertion``).
An arrival is the mean of the early and the late one.

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
     - SS
     - FF
   * - ``t_entry``
     - port buffer and clock multiplexer, up to the trunk's root
     - 65.4 ps
     - 33.3 ps
   * - ``d``
     - trunk wire from the root to the leaf buffer
     - 0.555 mm
     - 0.555 mm
   * - ``D``
     - delay per mm of the repeated trunk
     - 0.527 ns/mm
     - 0.393 ns/mm
   * - ``t_leaf``
     - leaf buffer and its wire to the tile pin
     - 29.8 ps
     - 19.5 ps
   * - ``t_tile``
     - tile pin to its earliest and latest register, from the tile's
       timing view
     - 138.0 to 178.8 ps
     - 96.2 to 130.3 ps
   * -
     - arrival at the eight tile pins
     - 376.5 to 387.4 ps
     - 260.8 to 270.6 ps
   * - ``L``
     - latest tile register
     - 566.2 ps
     - 400.9 ps
   * -
     - mean arrival at the top's registers
     - 548.0 ps
     - 370.7 ps

A plain repeater stage takes 38 to 39 ps per 78 um at SS (0.48 ns/mm). The
stages that drive two branches take more, which brings ``D`` to
0.527 ns/mm.

The tree from the top's ``clk`` port to any tile register must stay within
600 ps at SS. That is ``L`` with an allowance of 34 ps, less than one
repeater stage, so a rebuilt tree that needs another stage on the way to a
tile fails the limit, as does a tile whose own tree grows by more than the
allowance. ``L`` is the mean of the early and late rising arrival at the
latest tile ``clk`` pin in the routed top at SS, with its extracted
parasitics, plus the rise value of the ``max_clock_tree_path`` arc of the
tile's SS view. ``make check-clock-insertion`` measures it that way and fails
above 600 ps. Read with the late derate on the pin's arrival, the same
top gives 591.4 ps, and with the view's late derate as well about 600 ps,
so the allowance covers the nominal tree and not the derates.

A limit near 300 ps can't be met with one ``clk`` port on this floorplan. The
entry, the leaf and the tile's latest register take 274 ps at SS before any
trunk, which would leave 26 ps for 0.555 mm of wire, about a tenth of what
the repeated trunk needs.

Port budgets count from the mean clock arrival at the registers, so the
insertion itself does not eat into them. Every input and output delay is
referenced to the register nearest that mean, and the mean of each tile's
registers stands within 14 ps of it at both corners.

The timer times that reference register's clock path with the same derate
as the path it checks and gives no credit for the trunk that the two share.
An input then pays the derates, as the table below shows. An output gains
from them, because its required time is built on the reference register's
late arrival at SS (586.4 ps against the mean of 548.0 ps) and on its early
arrival at FF (345.6 ps against 370.7 ps). That credit of 38.4 ps for setup
and 25.1 ps for hold grows with the insertion. Counted from the mean, the
outputs keep the margins below.

.. list-table::
   :header-rows: 1

   * - Output
     - Check
     - Sign-off slack
     - Slack counted from the mean
   * - ``list_first``
     - setup at SS
     - 221.6 ps
     - 183.2 ps
   * - ``trk_out``
     - hold at FF
     - 65.3 ps
     - 40.2 ps
   * - ``list_data``
     - hold at FF
     - 67.5 ps
     - 42.4 ps
   * - ``scan_out`` in mode func
     - setup at SS
     - 16.2 ps
     - -22.2 ps

The ``scan_out`` ports carry data only in mode shift, where they pass with
nanoseconds to spare. In mode func nothing outside reads them, and the miss
counted from the mean on ``u_tile7``'s chain 2 (513 ps through five
placement buffers to the port) is listed as open.

What the insertion costs is the 5% derate on each clock path. The timer
applies the late derate to one clock path and the early derate to the other
beyond the point where the two part. It gives no credit for the common part
of a port path, whose reference register reaches the port's register through
the same trunk, nor between ``clk`` and ``axi_clk``, which enter at two
ports. The cost is therefore about 5% of the two clock paths together, less 10%
of the part that they share and that the timer credits, and it grows with
the insertion. The table gives the cost as the change in slack when only the
clock paths lose their derates, for the worst pair of each class, beside the
worst slack that sign-off found for that class (run ``signoff_top_fix``).

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst pair
     - Cost, setup at SS
     - Cost, hold at FF
     - Sign-off slack, setup at SS and hold at FF
   * - calorimeter and track inputs into the tiles
     - ``trk_in`` and ``cal_data`` into tile 4
     - 47.0 ps
     - 31.9 ps
     - 200.0 ps and 9.5 ps
   * - ``rst_n`` into the top
     - ``rst_n`` into the reset pipeline's first register
     - 55.5 ps
     - 37.9 ps
     - 133.2 ps and 9.2 ps
   * - AXI4-Lite inputs
     - inputs into the slave's registers
     - 55.1 ps
     - 36.3 ps
     - 327.5 ps and 12.1 ps
   * - ``scan_in`` into the tiles
     - ``scan_in`` into tile 0, mode func
     - 46.6 ps
     - not measured
     - 15.2 ps and 217.6 ps
   * - tile outputs to ``list_*``, ``trk_out`` and ``scan_out``
     - ``list_first`` and ``trk_out`` of tile 4
     - a credit, see above
     - a credit, see above
     - 221.6 ps and 65.3 ps
   * - top register to tile register
     - an ``axi_clk`` register into tile 4
     - 47.1 ps
     - 31.6 ps
     - 101.0 ps and 41.9 ps
   * - tile register to top register
     - tile 3 into the configuration fan-out, parting at the root
     - 37.9 ps
     - 28.2 ps
     - 5.4 ps and 12.3 ps
   * - tile register to another tile's register
     - scan links from tile 3 to tile 4, parting at the root
     - 29.2 ps
     - 22.0 ps
     - 413.6 ps and 98.8 ps
   * - top register to top register
     - a ``clk`` register of the seam ring into an ``axi_clk`` register
     - 56.1 ps
     - 37.8 ps
     - 12.8 ps and 4.2 ps

The tile's own tree adds up to 9 ps at SS to these costs. Where a path
starts in a tile, sign-off derates that tree as part of the view's
clock-to-output arc. Where a path ends in a tile, the view's check is not
derated, and only flat timing counts it. The worst setup path of the top,
from tile 0 into the wrap's first stage, parts at the second level of the
trunk and pays 20.6 ps.

Sign-off times every path with the derates, and every class above passes.
The worst hold of a port is ``rst_n``'s, 9.2 ps at FF. The calorimeter and
track inputs pay for the cost in hold buffers, and 3,167 of their 4,128
ports carry one ahead of the port buffer, as do 69 AXI4-Lite and reset
inputs. The worst, ``trk_in`` into tile 4, holds by 9.5 ps at FF with its
buffer on the tile's view and by 2.6 ps flat, and would miss by about 2 ps
on the view and 8.7 ps flat without it, while it would hold by 41.4 ps
with its buffer if the clock paths were not derated. Without the clock
derates none of the 3,167 would need its buffer.

Hold at the tile's edge reads 7 to 10 ps worse flat than on the tile's view,
because the view's output arcs are too long for hold and its input checks
carry no derate on the tile's own tree. ``u_tile3/scan_out[9]`` into the
configuration fan-out holds by 12.3 ps on the view and by 2.6 ps flat (run
``flat_timing_eco``). Flat timing also fails ``scan_in[15]`` into tile 0 by
22.8 ps at SS in mode func (same run), where the view gives 15.2 ps. On
the layouts of the whole run ``signoff_2a89544``, with the top's slew held
to the range of the tile's views, that group meets by 15.0 ps flat and
6.2 ps on the views, and every group meets in both modes.

Scan
----

Each tile has 16 scan chains of equal length, stitched by location. At the
top, chain ``k`` runs from ``scan_in[k]`` through a share of the top's
registers and tiles 0 to 7 to ``scan_out[k]``. Chain lengths are within 5% of
each other. Clock gates take ``scan_en`` on their test enable.
