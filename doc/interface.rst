Rila-GRS interface
==================

This is what you see at the ports and registers of ``grs_top`` and
``grs_tile``. Cycle ``n`` is the interval between rising ``clk`` edges ``n``
and ``n + 1``, and a value presented in cycle ``n`` is taken at edge
``n + 1``. Formats of cluster words and candidates are in the specification.

Top ports
---------

Tile ``t``, link ``l`` is ``cal_data[(4t+l)*64 +: 64]`` with
``cal_valid[4t+l]``. Tile ``t``'s track bus is ``trk_in[t*256 +: 256]`` and
``trk_out[t*256 +: 256]``. Its list is ``list_data[t*40 +: 40]``,
``list_valid[t]`` and ``list_first[t]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 941.176 ps
   * - ``axi_clk``
     - in
     -
     - AXI clock, 1882.352 ps, rising edges on alternate ``clk`` edges
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 10 ns, asynchronous
   * - ``rst_n``
     - in
     - clk
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - axi_clk
     - AXI reset, active low
   * - ``cal_data[2047:0]``, ``cal_valid[31:0]``
     - in
     - clk
     - calorimeter links, one word per link per cycle, no backpressure
   * - ``trk_in[2047:0]``
     - in
     - clk
     - track bus in
   * - ``trk_out[2047:0]``
     - out
     - clk
     - track bus out, ``trk_in`` delayed by exactly 2 cycles
   * - ``list_data[319:0]``, ``list_valid[7:0]``, ``list_first[7:0]``
     - out
     - clk
     - sorted lists
   * - ``s_axi_*``
     - in, out
     - axi_clk
     - AXI4-Lite slave, 32-bit data, 16-bit address
   * - ``test_mode``
     - in
     -
     - 1 selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - scan_clk
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - scan chains

Links
-----

Each link word carries ``cal_valid``. Events are 54 words long and follow each
other without a gap. A word with ``cal_valid`` at 0 gives no candidate but
still takes its slot. Word 0 of the first event after a core reset is the word
presented in cycle ``r + 6``, where ``r`` is the first cycle with ``rst_n``
high, and every later event starts 54 cycles after the one before. Words
presented while the core is in reset, up to cycle ``r + 5``, are dropped.

Sorted lists
------------

Each tile's list of event ``e`` appears in the ``N`` cycles from cycle
``w53 + 15`` on, where ``w53`` is the cycle in which word 53 of ``e`` was
presented. In the first of these cycles ``list_first`` is 1, even for an event
that has no candidate. In cycle
``w53 + 15 + i`` the output shows entry ``i`` of the list: ``list_valid`` is 1
if the list has an entry ``i``, and ``list_data`` is then the candidate.
``list_data`` is 0 whenever ``list_valid`` is 0. In the other ``54 - N``
cycles of each event, ``list_valid``, ``list_first`` and ``list_data`` are 0.

The list holds the event's candidates in order of ET from the highest, at most
``N`` of them. The order of equal ET is fixed, not free: a candidate that
entered the list in an earlier sorter slot is ahead, and candidates of one
slot keep the order link 0, 1, 2, 3, west seam, east seam. Own word ``k`` and
the seam copies in seam slot ``k`` share a sorter slot. A newcomer whose ET
equals that of entry ``N-1`` of a full list does not enter.

A seam copy made from word ``k`` of event ``e`` in the neighbour tile reaches
this tile in seam slot ``max(k - 4, 0)`` or later, and always within event
``e``. Its exact slot depends on the queue and decides its place only among
equal ET. The reference model computes the slot of every copy exactly, since
the queue is fully determined by the inputs.

The fan-in count of a source counts the newcomers that it has given and that
were taken. A cap written below the count refuses every later newcomer of that
source until the next event. A seam cap written during an event applies to the
rest of that event, with the copies already queued counted.

Track bus
---------

``trk_out`` in cycle ``n + 2`` equals ``trk_in`` in cycle ``n``, for every bit
of every tile, in mode ``func``, whatever the reset state. The tiles never
read the bus.

AXI4-Lite slave
---------------

The slave handles one transaction at a time. Addresses are byte addresses;
bits 1:0 are ignored. An idle slave takes a request at the ``axi_clk`` edge
after the one at which it first samples it. The order is decided from the
requests offered when the slave is ready to take the next one.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - Write with ``s_axi_awvalid`` and ``s_axi_wvalid`` both high
     - ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle;
       the write is carried out, then ``s_axi_bvalid`` rises
   * - Only one of ``s_axi_awvalid`` or ``s_axi_wvalid`` high
     - nothing is taken until both are high
   * - Read with ``s_axi_arvalid``
     - ``s_axi_arready`` rises for one cycle, then ``s_axi_rvalid`` with data
   * - Read and complete write offered in the same cycle
     - the write goes first, and the read is taken next, after the write's
       response (a later write offered meanwhile waits until that read is
       taken)
   * - Read offered while only half a write is offered
     - the read goes first
   * - ``s_axi_wstrb`` not ``4'hF``
     - SLVERR, nothing is written
   * - Unmapped address
     - SLVERR; a read returns 0, a write changes nothing
   * - Write to a read-only register
     - OKAY, nothing is written
   * - Tile access caught by a core reset
     - SLVERR; a read returns 0
   * - Request while either domain is in reset
     - not taken: every ready is 0 (see below for the first cycles)

``s_axi_bvalid`` stays high until ``s_axi_bready``, and ``s_axi_rvalid`` until
``s_axi_rready``. No new request is taken until the response has been taken.
A write response means that the write has reached the registers, so a later
read returns it. The slave has no timeout: a tile access always ends in a
fixed number of cycles unless a reset catches it.

Accesses to ``ID``, ``CONTROL`` and ``LINK_MASK``, writes to
``FRAME_STATUS`` and ``FRAME_COUNT``, and the SLVERR answers to partial
strobes and unmapped addresses are served in the ``axi_clk`` domain and
answered one ``axi_clk`` cycle after the take. Tile accesses and reads of
``FRAME_STATUS`` and ``FRAME_COUNT`` cross to the core and take a fixed 12
``clk`` cycles from the edge at which the slave takes them to the edge at
which it raises ``s_axi_bvalid`` or ``s_axi_rvalid``.

Resets at the slave
~~~~~~~~~~~~~~~~~~~

From the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled low, the
slave takes no transfer and drops ``s_axi_bvalid`` and ``s_axi_rvalid``. Its
readies rise again 6 ``axi_clk`` cycles after the first cycle in which
``axi_rst_n`` is high, whether or not an access was in flight.

If ``rst_n`` is low in cycle ``x``, the slave sees the core reset at the first
``axi_clk`` edge at or after ``clk`` edge ``x + 3``. From that edge it raises
no ready. Every access that crosses to the core and whose answer has not
risen before that edge is answered with SLVERR, with read data 0. It is
answered at that edge, or at the next ``axi_clk`` edge for a transfer that is
taken at that edge because its ready was raised at the edge before. Accesses
served in the ``axi_clk`` domain are answered as usual. The readies rise
again at the first ``axi_clk`` edge at or after ``clk`` edge ``r + 12``, where
``r`` is the first cycle with ``rst_n`` high. A ``rst_n`` that is low for one
cycle has the same effect as a longer one.

When both resets overlap, the readies rise at the later of the two edges.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x47525301``
     - block identifier
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``broadcast``: a write to tile registers goes to all eight tiles;
       reset by ``axi_rst_n`` only
   * - ``0x0008``
     - ``FRAME_STATUS``
     - RO
     -
     - bit 8: the core is out of reset; bits 5:0: the index of the link word
       presented in cycle ``T + 10``, where ``T`` is the edge at which the
       slave takes the read
   * - ``0x000C``
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames started since the core reset, 32 bits, wrapping; a frame is
       counted 2 cycles before its ``frame_start`` reaches the tiles, and a
       read returns the count of cycle ``T + 10``, as for ``FRAME_STATUS``
   * - ``0x0010``
     - ``LINK_MASK``
     - RW
     - 0
     - bit ``4t + l`` masks link ``l`` of tile ``t``; reset by ``axi_rst_n``
       only; unmapped in release 1.0
   * - ``0x8000 + 0x400 t + 4 a``
     - tile ``t``, register ``a``
     -
     -
     - ``t`` is 0 to 7 and ``a`` is the tile register address below

Every other address is unmapped. With ``broadcast`` set, a read of tile ``t``
still reads tile ``t`` alone.

Unused bits of ``CONTROL`` and ``FRAME_STATUS`` read 0. Writes to ``ID``,
``FRAME_STATUS`` and ``FRAME_COUNT`` change nothing. A partial strobe gives
SLVERR at any address.

Link mask
~~~~~~~~~

While bit ``4t + l`` is set, link ``l`` of tile ``t`` is taken as if
``cal_valid[4t+l]`` were 0 in every word: it gives no candidate and no seam
copy, and ``LINK_WORDS``, the seam counters and the fan-in counts, of its own
tile and of its neighbours, count nothing of it. ``cal_data`` of a masked link
may carry anything, since the tile reads data only with its valid. A read
returns the register as last written or reset, whether or not an event
boundary has passed since.

A link is masked for whole events only. Let ``b`` be the first cycle in which
``s_axi_bvalid`` is high for an OKAY write to ``LINK_MASK``. The register
holds the new value from cycle ``b``. Every event whose word 0 is presented
in cycle ``b + 1`` or later uses the new value, from its word 0 to its word
53, until the next OKAY write or AXI reset. An event whose word 0 was
presented in cycle ``b`` or earlier uses the old value to its end. A write
during an event therefore leaves that event complete and masks the next
one. This rule is exact, not free. A write with a partial strobe is
answered with SLVERR and changes nothing.

Events are 54 cycles long, so within one core reset every word 0 falls on
the same phase of ``axi_clk``, and ``b`` can equal the cycle of a word 0 or
the cycle before it only after a core reset released at the other phase.

Each reset alone:

- ``axi_rst_n``: the register is 0 from the first ``axi_clk`` edge ``a`` at
  which ``axi_rst_n`` is sampled low. Events whose word 0 is presented in
  cycle ``a + 1`` or later are unmasked, and earlier events keep the mask
  that they started with. Traffic runs on through the AXI reset, so every
  masked link is back in the trigger from the next event until
  ``LINK_MASK`` is written again.
- ``rst_n``: the register keeps its value. While the tiles are in reset they
  drop every word, masked or not. The first event after the core reset, whose
  word 0 is presented in cycle ``r + 6``, uses the register as it is in cycle
  ``r + 5``, and later events follow the rule above.

At power-up ``LINK_MASK`` is undefined until ``axi_rst_n`` has been sampled
low, and ``axi_rst_n`` must be sampled low at an ``axi_clk`` edge no later
than ``clk`` edge ``r + 5`` of the first core reset.

No transfer is taken while either domain is in reset, ``LINK_MASK`` included.
A write or read of ``LINK_MASK`` offered in the first cycle in which the
slave is ready again after either reset is taken and carried out as usual.

Tile registers
--------------

The tile's configuration port takes one access at a time from the top. Word
addresses ``a`` are 8 bits. Reads of unused tile addresses return 0 and writes
to them are ignored, both with OKAY.

.. list-table::
   :header-rows: 1

   * - ``a``
     - Register
     - Access
     - Reset
     - Content
   * - ``0x00`` to ``0x1F``
     - ``TABLE``
     - RW
     - offset 0, factor 64
     - ``a[4:3]`` converter, ``a[2]`` table (0 offset, 1 eta factor),
       ``a[1:0]`` word; byte ``j`` holds entry ``4 a[1:0] + j``
   * - ``0x20``
     - ``SEAM_BOUNDS``
     - RW
     - ``0x0000FF00``
     - bits 7:0 ``west_bound``, bits 15:8 ``east_bound``, unsigned
   * - ``0x21``
     - ``SEAM_CAPS``
     - RW
     - ``0x00000606``
     - bits 2:0 west cap, bits 10:8 east cap; a value above 6 is stored as 6
   * - ``0x22``
     - ``FANIN_CAPS_LINK``
     - RW
     - ``0x3F3F3F3F``
     - bits ``8l+5:8l`` cap of link ``l``
   * - ``0x23``
     - ``FANIN_CAPS_SEAM``
     - RW
     - ``0x00003F3F``
     - bits 5:0 west seam cap, bits 13:8 east seam cap
   * - ``0x30``
     - ``EVENT_COUNT``
     - RC
     - 0
     - events closed by the sorter
   * - ``0x31`` to ``0x34``
     - ``LINK_WORDS``
     - RC
     - 0
     - valid words taken on link ``a - 0x31``
   * - ``0x35``
     - ``SEAM_W_SENT``
     - RC
     - 0
     - copies sent to the west neighbour
   * - ``0x36``
     - ``SEAM_E_SENT``
     - RC
     - 0
     - copies sent to the east neighbour
   * - ``0x37``
     - ``SEAM_W_CAPPED``
     - RC
     - 0
     - west copies dropped at the seam cap
   * - ``0x38``
     - ``SEAM_E_CAPPED``
     - RC
     - 0
     - east copies dropped at the seam cap
   * - ``0x39``
     - ``SEAM_W_RECEIVED``
     - RC
     - 0
     - copies received from the west neighbour
   * - ``0x3A``
     - ``SEAM_E_RECEIVED``
     - RC
     - 0
     - copies received from the east neighbour
   * - ``0x3B``
     - ``FANIN_DROPPED``
     - RC
     - 0
     - newcomers refused by fan-in caps, all sources

Counters (RC) are 32 bits and wrap. A write of any value to a counter clears
it. If the counter also counts in the cycle of the clear, the clear wins.
Unused bits of RW registers read 0.

A counter counts 2 cycles after its event. ``LINK_WORDS`` counts words taken
by the link input register, so words dropped during a core reset are not
counted. ``SEAM_*_SENT`` counts copies loaded into the seam output register,
and ``SEAM_*_RECEIVED`` counts valid copies at the seam input register, before
the fan-in caps. ``SEAM_*_CAPPED`` can count up to four copies in one cycle.
A tile register write lands at the second ``clk`` edge after its
``cfg_valid`` cycle.

Where requests meet
~~~~~~~~~~~~~~~~~~~

A table, bound or cap write while traffic runs takes effect in one cycle
that the AXI path decides. A broadcast write takes effect in the same cycle
in every tile. Clusters within 16 cycles of the write response may use
either the old or the new value, and the order is free. Clusters whose
converter stage 1 is more than 16 cycles after the write response use the
new value. For a fan-in cap, a seam newcomer counts with the own words of
its sorter slot. A seam or fan-in cap write takes effect for the counts of
the event in progress; which event first sees it is free in the same way.

A counter read while the counter counts returns a value that it held within
16 cycles of the read response.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock and reset, from the top's reset pipeline
   * - ``frame_start``
     - in
     - 1 in the cycle in which word 0 of an event is at ``cal_data``
   * - ``cal_data[255:0]``, ``cal_valid[3:0]``
     - in
     - four links, link ``l`` at ``cal_data[64l +: 64]``
   * - ``trk_in[255:0]``, ``trk_out[255:0]``
     - in, out
     - track bus, two register stages
   * - ``seam_w_out_data[39:0]``, ``seam_w_out_valid``
     - out
     - copies to the west neighbour
   * - ``seam_e_out_data[39:0]``, ``seam_e_out_valid``
     - out
     - copies to the east neighbour
   * - ``seam_w_in_data[39:0]``, ``seam_w_in_valid``
     - in
     - copies from the west neighbour's east output
   * - ``seam_e_in_data[39:0]``, ``seam_e_in_valid``
     - in
     - copies from the east neighbour's west output
   * - ``list_data[39:0]``, ``list_valid``, ``list_first``
     - out
     - sorted list
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - one register access per ``cfg_valid`` cycle
   * - ``cfg_rdata[31:0]``, ``cfg_rvalid``
     - out
     - read data, a fixed 3 cycles after the read's ``cfg_valid`` cycle
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - scan; ``scan_out`` is driven once chains are stitched

Every tile input and output is registered next to its pin, except ``clk``
and the scan ports. ``seam_*_out_data`` and ``cfg_rdata`` are 0 whenever
their valid is 0. The seam ring
connects tile ``t``'s ``seam_e_out`` to tile ``t+1``'s ``seam_w_in`` and tile
``t+1``'s ``seam_w_out`` to tile ``t``'s ``seam_e_in`` through two registers,
and tile 7 to tile 0 the same way. The ring's valid bits are reset by the
tile-pin copy of ``rst_n``, so a copy in the ring when a core reset begins is
dropped.
