Rila-GRS integration notes
==========================

``grs_top`` is delivered as a routed hard block for the chip: eight
``grs_tile`` instances in one row, with a band of top logic along their
north side, on a die of 1,254.96 x 89.64 um (run ``top_route_edge``). You
place it as a macro, feed its supply through the bump array, and drive its
ports within the budgets given here. ``make handoff`` writes every view of
both levels into ``build/handoff/``, and ``make ir-tiles`` writes the
IR-drop report of every tile instance beside them.

Every figure names the run that measured it.

Outline
-------

The block is a rectangle with its origin at the lower-left corner. Every
tile is placed in orientation R0 and held ``FIRM``, 4.32 um above the
south edge, with channels of 9.936 um between neighbours (run
``own_checks_eco``).

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
   * - ``u_tile0``
     - 5.184 to 152.064
     - 4.320 to 77.760
   * - ``u_tile1``
     - 162.000 to 308.880
     - 4.320 to 77.760
   * - ``u_tile2``
     - 318.816 to 465.696
     - 4.320 to 77.760
   * - ``u_tile3``
     - 475.632 to 622.512
     - 4.320 to 77.760
   * - ``u_tile4``
     - 632.448 to 779.328
     - 4.320 to 77.760
   * - ``u_tile5``
     - 789.264 to 936.144
     - 4.320 to 77.760
   * - ``u_tile6``
     - 946.080 to 1,092.960
     - 4.320 to 77.760
   * - ``u_tile7``
     - 1,102.896 to 1,249.776
     - 4.320 to 77.760

Pins
----

Every port is a pin of 24 x 192 nm on the die edge. The link and track
ports stand straight under or over the tile pins that they meet, so each
tile's links and track bus enter and leave within the tile's own width.
The east and west edges carry no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Placement
   * - south
     - M3
     - ``cal_data[2047:0]``, ``cal_valid[31:0]``
     - under the tile pin of the same bit; tile ``t`` takes
       ``cal_data[256t +: 256]``
   * - south
     - M5
     - ``trk_in[2047:0]``
     - under the tile pin of the same bit
   * - north
     - M5
     - ``trk_out[2047:0]``
     - at the x of the tile pin, which is the x of ``trk_in`` of the same
       bit
   * - north
     - M3
     - ``list_data[319:0]``, ``list_valid[7:0]``, ``list_first[7:0]``
     - at the x of the tile pin
   * - north
     - M5
     - ``clk``, ``axi_clk``, ``scan_clk``, ``rst_n``, ``axi_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``s_axi_*`` (153 ports)
     - at the middle of the edge, the clocks nearest the centre, 96 nm
       apart

The abstract (``grs_top.lef``) gives every pin's exact place.

Power and layers
----------------

The block's signals route on M2 to M7. Its grid has M1 and M2 rails, M7
vertical straps over the whole die, and M8 horizontal and M9 vertical
straps that carry power alone. The abstract gives the M9 straps as the
supply pins of ``VDD`` and ``VSS`` and covers every layer up to M9 over the
whole die, so the chip routes no signal across the block. The chip may add
power on M8 and M9 over the block, joined to the block's straps of the
same net.

Supply enters only through the bump array. Bump ``(i, j)`` stands at
``(25 + 50i, 25 + 50j)`` um from the block's origin and carries ``VDD``
where ``i + j`` is even and ``VSS`` where it is odd. Each bump feeds the
M9 straps of its net under a 20 um square centred on it. Over this die
that gives two rows of 25 bumps (``j`` of 0 and 1), 25 on each net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a net (um)
   * - M7
     - vertical
     - 0.544
     - 4.32
   * - M8
     - horizontal
     - 1.6
     - 5.4
   * - M9
     - vertical
     - 3.2
     - 10.0

The M9 straps of the two nets alternate, so every 20 um bump pad covers
two straps of its own net. The tiles' supply pins are their M6 straps,
which the block's M7 straps feed; you make no connection to a tile.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - What you provide
   * - ``clk``
     - 941.176 ps (1.0625 GHz)
     - the core clock
   * - ``axi_clk``
     - 1,882.352 ps
     - ``clk`` divided by two outside the block, rising on alternate
       rising edges of ``clk`` and in phase with it at the ports
   * - ``scan_clk``
     - 10 ns
     - the shift clock, asynchronous to both

Every path between ``clk`` and ``axi_clk`` is timed in one core period and
passes no synchronizer. The block tolerates a skew of up to 20 ps between
the two ports in either direction (``axi_clk`` early or late against
``clk``), at SS and at FF. The constraints of mode ``func`` add the 20 ps to
the uncertainty of every path between the two clocks, for setup and for
hold, so the block's sign-off covers every skew in that range. Keep the
skew between the ports within 20 ps at every corner.

``test_mode`` selects the clock of every register through two clock
multiplexers: at 0 they pass ``clk`` and ``axi_clk``, at 1 they pass
``scan_clk``. Hold ``test_mode`` at 0 in mode ``func`` and at 1 in mode
``shift``; the constraints take it as a constant in each mode.

The insertion delay from the ``clk`` port to the tile registers is at
most 564.8 ps at SS on the routed block, against the specification's
600 ps (the tiles' ``clk`` pins at 360.4 to 384.5 ps plus 180.2 ps inside
the tile; run ``signoff_05aa312``, check ``check-clock-insertion``). The
timing models carry the tree's latency in their arcs, so you time the
block's ports against the clocks at the ports.

Resets
------

``rst_n`` is synchronous to ``clk`` and active low. It also frames the
calorimeter links, since the tiles have no other way to find an event's
first word. If ``rst_n`` is low in cycle ``r - 1`` and high from cycle
``r`` on, word 0 of the first event must be presented at ``cal_data`` in
cycle ``r + 6``, and every later event follows 54 cycles after the one
before. Release ``rst_n`` exactly 6 cycles before an event's word 0: a
release in any other cycle mixes two events in every list from then on. A
low pulse of one cycle is enough, and the words presented until cycle
``r + 5`` are dropped.

``axi_rst_n`` is synchronous to ``axi_clk``, active low, and resets the
AXI slave and its global registers alone. You can assert it on its own:
the datapath and the tiles' configuration run on through it. The
interface description gives the slave's behaviour around both resets.

Scan
----

The block has 16 scan chains, and chain ``k`` runs from ``scan_in[k]``
through tiles 0 to 7 to ``scan_out[k]``. Each chain holds 382 or 383 flops
of every tile and one strip of 147 or 148 of the top's flops, between the
two tiles named below. The scan flop (``SDFHx1``) has only an inverting
output, so a chain with an odd number of flops inverts the shifted data.
The lengths come from the trace of the final netlists in run
``signoff_05aa312``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Top flops between
     - Shifted data
   * - 0
     - 3,203
     - tiles 0 and 1
     - inverted
   * - 1
     - 3,212
     - tiles 0 and 1
     - not inverted
   * - 2
     - 3,204
     - tiles 1 and 2
     - not inverted
   * - 3
     - 3,211
     - tiles 1 and 2
     - inverted
   * - 4
     - 3,212
     - tiles 2 and 3
     - not inverted
   * - 5
     - 3,204
     - tiles 2 and 3
     - not inverted
   * - 6
     - 3,211
     - tiles 3 and 4
     - inverted
   * - 7
     - 3,212
     - tiles 3 and 4
     - not inverted
   * - 8
     - 3,204
     - tiles 3 and 4
     - not inverted
   * - 9
     - 3,211
     - tiles 3 and 4
     - inverted
   * - 10
     - 3,204
     - tiles 4 and 5
     - not inverted
   * - 11
     - 3,212
     - tiles 4 and 5
     - not inverted
   * - 12
     - 3,211
     - tiles 5 and 6
     - inverted
   * - 13
     - 3,204
     - tiles 5 and 6
     - not inverted
   * - 14
     - 3,212
     - tiles 6 and 7
     - not inverted
   * - 15
     - 3,212
     - tiles 6 and 7
     - not inverted

In mode ``shift`` (``test_mode`` at 1) every register of the block and the
tiles shifts on ``scan_clk``. ``scan_en`` and ``scan_in`` are timed on
``scan_clk`` with an input budget of 2 ns, a fifth of the period,
``scan_out`` with an output budget of 2 ns, and every functional port with
the same 2 ns, since the tester holds it on ``scan_clk``. Hold ``scan_en``
at 0 in mode ``func``. The clock gates take ``scan_en`` on their test
enable, so every register is clocked while it is 1.

Port budgets
------------

A budget is the delay outside the block, counted from the mean arrival of
the port's clock at the block's registers, so the clock tree's insertion
delay does not eat into it. Every input is assumed to be driven by a
``BUFx2_ASAP7_75t_R``, and every output to see 4 fF. Every minimum delay
is 0. The budgets of mode ``func`` are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget (ps)
   * - ``cal_data``, ``cal_valid``
     - in
     - ``clk``
     - 376
   * - ``trk_in``
     - in
     - ``clk``
     - 329
   * - ``trk_out``
     - out
     - ``clk``
     - 329
   * - ``list_data``, ``list_valid``, ``list_first``
     - out
     - ``clk``
     - 423
   * - ``s_axi_*``
     - in, out
     - ``axi_clk``
     - 941
   * - ``rst_n``
     - in
     - ``clk``
     - 470.6 (half a period)
   * - ``axi_rst_n``
     - in
     - ``axi_clk``
     - 941.2 (half a period)
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``clk``
     - 188.2 (a fifth of a period)

``test_mode`` and ``scan_en`` are held constant in mode ``func`` and have no
budget there. In mode ``shift`` every port has the 2 ns given under Scan.
The SDC files of the hand-off state each budget with the register that
stands for the mean arrival (``-reference_pin``).

The tile's timing models hold for a transition at each data input pin of
8 to 30 ps at SS, 6 to 25 ps at the typical corner and 4 to 20 ps at FF
(run ``views_slew_sweep`` in ``tile_views_flat``). At ``clk`` they hold for
up to 30 ps at SS and 25 ps at the other corners, and they are written for
20, 16 and 14 ps there, the slews that the top's tree delivers. Each model
states the top of its range as ``max_transition`` on every input pin, so
the top's repair and the electrical check of sign-off hold the top to it.
The bottom of the range is not checked, and no driver of the top comes
below it (the fastest tile pin sees 8.8 ps at SS and 4.0 ps at FF).

The input checks of the models are measured on the routed tile with its
extracted parasitics and the derates of its SDC, each input driven by its
slew alone, setup at the top of the range and hold at its bottom. They are
not the checks that ``write_timing_model`` writes, because those leave out
the derates. A tile input path gains 0.3 to 0.38 ps of delay for every ps
of input slew, so inside the range a model is never optimistic and at most
8 ps pessimistic at SS, 6 ps at the typical corner and 5 ps at FF. Above
the range it is optimistic by about a third of the excess slew. The
clock-to-output arcs are single tables of the late delay, so hold on the
tile's outputs reads 10 to 24 ps better on the models than flat, and the
top keeps that margin itself (flat timing checks it).

Views
-----

``make handoff`` writes the views from the final databases of both levels.
It runs no flow stage but ``tile-views``, which writes the tile's timing
models where they are out of date. Each folder holds the same set of views
for its level.

.. list-table::
   :header-rows: 1

   * - File (``build/handoff/grs_top/``, ``build/handoff/grs_tile/``)
     - Content
     - Corner
   * - ``grs_top.gds``, ``grs_tile.gds``
     - layout; the top's GDS holds the tile's in every instance
     -
   * - ``grs_top.lef``, ``grs_tile.lef``
     - abstract: pins, supply pins and obstructions
     -
   * - ``*_ss.lib``, ``grs_top_ss_min.lib``
     - timing model; the top's ``_min`` model is for hold
     - SS, 0.63 V, 100 C
   * - ``*_tt.lib``, ``grs_top_tt_min.lib``
     - timing model
     - TT, 0.70 V, 25 C (the corner of the power and IR figures)
   * - ``*_ff.lib``, ``grs_top_ff_min.lib``
     - timing model
     - FF, 0.77 V, 0 C
   * - ``grs_top.v``, ``grs_tile.v``
     - final Verilog netlist, without fillers and taps; ``grs_top.v``
       instantiates ``grs_tile``
     -
   * - ``grs_top.spef``, ``grs_tile.spef``
     - parasitics extracted from the routed level; the top's SPEF holds
       the top's own nets, the tile's SPEF the tile's
     - the kit's one set of extraction rules
   * - ``*_func.sdc``, ``*_shift.sdc``
     - constraints of modes ``func`` and ``shift``, written at SS
     -

The block's timing models cover mode ``func`` alone. Every corner has two:
``grs_top_ss.lib`` (library ``grs_top_slow``) for setup and
``grs_top_ss_min.lib`` (library ``grs_top_slow_min``) for hold, and likewise
for ``tt`` and ``ff``. Read the first with ``read_liberty -max`` and the
second with ``read_liberty -min``, and time the block with propagated
clocks. Each model is written in an openroad session with its corner alone
loaded, with the clock tree's latency inside and no source latency.

Both models of a corner carry the same input checks. They are measured on
the routed block with its extracted parasitics and the 5% derates of its
constraints, on the block's own clock and data paths, with each input
driven by a transition alone: hold at the bottom of the range below and
setup at its top. Where flat timing of a port, with the tile's netlist and
parasitics in every instance, is worse than timing on the tile's views,
the model takes the flat figure. The clock-to-output arcs are the late
delays in ``grs_top_*.lib`` and the early delays of flat timing in
``grs_top_*_min.lib``, both derated and exact at a load of 4 fF. The models
contain no clock uncertainty, so add your own. ``make handoff-compare``
compares every port of the SS and FF models with flat timing and fails
when a model is better than flat timing by more than 0.5 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Data input slew
     - ``clk`` and ``axi_clk`` slew
     - Limit on ``clk`` and ``axi_clk``
   * - SS
     - 7 to 30 ps
     - 20 ps
     - 30 ps
   * - TT
     - 4 to 25 ps
     - 16 ps
     - 25 ps
   * - FF
     - 3 to 20 ps
     - 14 ps
     - 25 ps

Each model states the top of its data range as ``max_transition`` on every
data input. A ``BUFx2_ASAP7_75t_R``, the drive of the port budgets, gives
8.1 to 18.5 ps at SS, 5.0 to 12.2 ps at TT and 3.5 to 9.1 ps at FF. A clock
slew other than the one given shifts checks and arcs by about 0.2 ps per
ps, a figure measured on the tile and not on the block. At loads well
above 4 fF the early arcs are optimistic by about 5% of the extra load
delay (about 0.7 ps at 14 fF on ``trk_out``).

No model covers mode ``shift``. Time it on ``grs_top.v`` and
``grs_top.spef``, with ``grs_tile.v`` and ``grs_tile.spef`` in every tile
instance, under ``grs_top_shift.sdc``. In the models ``scan_en`` and
``test_mode`` have a capacitance and no check. The tile's view also gives
``scan_en`` a capacitance and no check, so the block's sign-off in mode
``shift``, which reads the tile's views, does not time ``scan_en`` into the
tiles' scan flops and clock gates. Flat timing does (``make flat-timing``,
mode ``shift``, group ``top_to_tile``). The ASAP7 kit has one set of
extraction rules, so one SPEF serves both the maximum and the minimum RC
corner.

The tile's abstract and timing models are also kept under ``views/`` in
the repository, each beginning with a line that says it is generated by
``make views``. ``signoff`` compares them with the views of every rebuild
(check ``rebuilt``), so they change only together with the tile.

IR drop
-------

The report ``build/handoff/ir_tiles.rpt`` gives, for every tile instance
and rail, the worst static drop at 1.25 times the peak workload's power at
TT, split into the top's drop at the instance's supply pins and the tile's
own drop, against the limit of 3% of the supply (21 mV at 0.70 V). It
names the worst point of each instance in die coordinates, the activity
source and the share of pins that carry the traced activity.

The peak workload is the testbench's ``workload`` test: every link valid
in every cycle, the seam caps reached in every tile and direction, and
random data on the track bus. The worst instance is ``u_tile3`` on VDD at
17.92 mV (2.56%): 12.52 mV from the top and 5.40 mV inside the tile; the
best is ``u_tile0`` on VSS at 10.26 mV (1.47%) (run ``signoff_05aa312``).
Power and drops rest on parasitics estimated from placement, so they are
estimates.

Releases
--------

Release 1.2 is laid out anew from its RTL. It adds one register,
``LINK_MASK`` at ``0x0010``, with which you take a calorimeter link out of
the trigger for whole events (interface description, Link mask), and the
slave now takes a read that was offered with a complete write ahead of the
writes that follow it (interface description, AXI4-Lite slave). The ports,
the outline, the pins and their order, the supply pins and the port budgets
are release 1.0's, and the tiles are the same cells with the same views.

Release 1.0 lets a master that keeps a write offered hold a read back
without bound: a read offered with a complete write waits until no write
is offered. Release 1.0 also answers a write to ``0x0010`` with SLVERR.

Two rules are new for the chip:

- At power-up, ``axi_rst_n`` must be sampled low at an ``axi_clk`` edge no
  later than ``clk`` edge ``r + 5`` of the first core reset. ``LINK_MASK`` is
  undefined until that edge.
- An AXI reset alone clears ``LINK_MASK`` and puts every link back into the
  trigger from the next event, so write it again after an AXI reset.

Open items
----------

The views and figures of these notes are those of run ``signoff_05aa312``
unless another run is named. The block and the tile got SIGNOFF PASS in that run, and every project check passed. What stays open:

- The tile's worst slew is 15.5 ps under its 320 ps limit at SS (4.8%),
  short of the 5% margin aimed at by 0.5 ps.
- The power and the drops of the IR report rest on parasitics estimated
  from placement.
- Inside the block, hold on the tile's outputs reads 5 to 24 ps better on
  the tile's views than flat, since a view's clock-to-output arc is one
  late table; the block keeps that margin itself, and flat timing checks
  it. The block's own models take their early arcs from flat timing.
  The inputs of cal and trk_in read 11.2 ps (SS) and 8.0 ps (FF) apart
  between the models and flat, from where the port budgets' reference
  register is found, plus at most 3.0 ps (run ``signoff_fb7340b``).
- Counted from the mean clock arrival rather than from the reference
  register's derated arrival, ``scan_out`` of tile 7's chain 2 misses
  setup by 22.2 ps at SS in mode ``func``, where nothing reads it (run
  ``top_clock_insertion``).
- The block carries 6,977 hold buffers after re-timing, more than its
  5,362 cells of logic, most of them on paths from the chip's inputs into
  tile pins.
- The block's models are exact at 4 fF and at the clock slews given
  above. The TT models are written but not compared with flat timing.
