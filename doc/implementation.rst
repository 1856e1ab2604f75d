Rila-GRS implementation notes
=============================

The sector tile ``grs_tile`` is hardened once and placed eight times in the
top, in one row from west to east and all in orientation R0. The top relies
on the figures below, and the tile's own flow rebuilds and checks them.
What the chip sees of ``grs_top`` (outline, pins, supply, clocks, port
budgets and views) is in the integration notes.

.. figure:: ../runs/grs_tile_layout.png

   The routed tile of the whole run ``signoff_fb7340b``, 146.88 x 73.44 um,
   drawn by ``scripts/layout_picture.py`` from its GDS: M2 grey, M3 blue,
   M4 red, M5 green, M6 orange.

Port budgets
------------

Budgets count from the mean clock arrival at the tile's registers, as the
top's budgets do (integration notes, Port budgets), so the clock insertion
delay of either level does not eat into them. Every tile port is driven by
a ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF.

Where a tile port meets a top port, the tile's budget is the top's budget
for that port plus the top's own path between its port and the tile pin.
That path is one port buffer (``BUFx2_ASAP7_75t_R``) and up to 10 um of
wire. At SS it takes
31.7 ps into a tile pin and 41.4 ps out to a top port with 4 fF, and with the
5% late derate and the wire it is rounded up to 35 ps in and 45 ps out. The
calorimeter and ``trk_in`` ports sit straight under the tile pins and
``trk_out`` straight above the band, and the list leaves through the band's
port buffers, so the same figures hold for all four.

The seam, configuration, reset, frame and scan ports connect to registers in
the band, so the period is split evenly: half a period outside the tile and
half inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Top path (ps)
     - Tile budget, mode ``func`` (ps)
   * - ``cal_data``, ``cal_valid``
     - in
     - 35
     - 411
   * - ``trk_in``
     - in
     - 35
     - 364
   * - ``trk_out``
     - out
     - 45
     - 374
   * - ``list_data``, ``list_valid``, ``list_first``
     - out
     - 45
     - 468
   * - ``seam_w_in_*``, ``seam_e_in_*``
     - in
     -
     - 470.6 (half period)
   * - ``seam_w_out_*``, ``seam_e_out_*``
     - out
     -
     - 470.6 (half period)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     -
     - 470.6 (half period)
   * - ``cfg_rdata``, ``cfg_rvalid``
     - out
     -
     - 470.6 (half period)
   * - ``rst_n``, ``frame_start``
     - in
     -
     - 470.6 (half period)
   * - ``scan_en``, ``scan_in``
     - in
     -
     - 470.6 (half period)
   * - ``scan_out``
     - out
     -
     - 470.6 (half period)

Every minimum delay is 0. In mode ``shift`` the clock on ``clk`` is
``scan_clk`` (10 ns), every register of the top and the tiles shifts on it,
and every port gets half of the shift period. ``scan_en`` is held at 0 in
mode ``func`` and is a timed input in mode ``shift``.

Outline
-------

The outline follows from the synthesized netlist and is computed by the
floorplan script. The cell area is summed after the flops have been swapped
for their scan twins, because those are the cells that are placed. The core
is that area over the utilization of 54%. The die is twice as wide as it is
tall, the core keeps a margin of four rows (1.08 um) inside it on every side,
and the die height moves in whole rows to whichever side lands nearer 54%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells, area
     - 40,467 cells, 5,123.1 um2
   * - Cell area with scan flops
     - 5,569.4 um2
   * - Core area at 54%
     - 10,314 um2 before rounding
   * - Die
     - 146.88 x 73.44 um
   * - Core
     - 144.72 x 71.28 um (10,316 um2)
   * - Utilization at the floorplan
     - 53.99%

The outline is larger than the first estimate of 130 x 65 um because the
tile has about 40,000 cells against the 27,000 of the estimate. Placement
adds port buffers, the scan-enable tree and repair, and the placed tile
holds 40,271 cells.

Power grid
----------

The tile has VDD and VSS rails on M1 and M2 (0.018 um wide, one pair of
rows per 0.54 um), M5 straps running north to south and M6 straps running
west to east. The M6 straps are the tile's supply pins: the top's M7 straps
cross them and feed them along their whole length.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing VDD to VSS (um)
     - Pitch of a pair (um)
   * - M1, M2
     - horizontal
     - 0.018
     - on the rows
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4

The M5 pitch is set between the tile's own drop and its routing. The
tile's share of the static drop is 0.6% of the supply at the workload's
power, and the logic is dense: the placed tile takes about 73 mW at the
typical corner when every input toggles at half the clock rate
(7 uW/um2). The rails between M5 straps carry that current, so the drop
grows with the square of the strap pitch. The ``tile-ir`` target estimates
the drop with OpenROAD's grid analysis, fed over the M6 pins. On the trial
placement, with the grid rebuilt at each pitch, the worst drop on VDD was:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - Worst drop on VDD
     - Share of M5 tracks under straps
   * - 10.8
     - 22.7 mV (3.24%)
     - 3.6%
   * - 5.4 (platform)
     - 5.6 mV (0.80%)
     - 7%
   * - 2.7
     - 3.0 mV (0.43%)
     - 14%

The grid was first built at 2.7 um. Every strap meets every rail of its net
through an M2-to-M5 via stack whose M3 and M4 pads cut the routing tracks,
and the first detailed-route pass gathered its markers at those stacks
(run ``tile_closure``). At 5.4 um the same placement left 10% fewer markers
after that pass, and the estimate on the globally routed tile rose from
0.61% to 0.94% of the supply (run ``tile_grid``). The same estimate read
0.61% where the sign-off run ``signoff_tile_vt`` measured 0.31% with the
workload's activity, so the tile was expected near 0.5% at 5.4 um, inside
its share; the sign-off of the whole run ``signoff_f007a33`` measured
0.45% (3.18 mV). The grid is now at 5.4 um.

Pins
----

Pins are placed by a script that finds them by name, on the vertical layers
of the north and south edges and the horizontal layer of the east and west
edges, all within M1 to M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Placement
   * - south
     - M5
     - ``trk_in[255:0]``
     - spread from west to east over the free M5 tracks, 1 um clear of the
       core's ends
   * - south
     - M3
     - ``cal_valid[l]``, ``cal_data[64l +: 64]``
     - link ``l`` centred under converter ``l``, at the middle of the
       ``l``-th quarter of the core, spread over nine tenths of the quarter
       (0.468 um apart)
   * - north
     - M5
     - ``trk_out[255:0]``
     - bit ``i`` at the same x as ``trk_in[i]``
   * - north
     - M3
     - ``clk``
     - at the centre of the edge
   * - north
     - M3
     - ``cfg_addr``, ``cfg_wdata``, ``cfg_valid``, ``cfg_write``,
       ``scan_in``, ``scan_en``, ``rst_n``, ``frame_start``
     - west of ``clk`` in this order from the west, 0.432 um apart
   * - north
     - M3
     - ``list_first``, ``list_valid``, ``list_data``, ``scan_out``,
       ``cfg_rdata``, ``cfg_rvalid``
     - east of ``clk`` in this order from the centre, 0.432 um apart
   * - west
     - M4
     - ``seam_w_in_*``, then ``seam_w_out_*``
     - from the north end of the core down, 0.288 um apart
   * - east
     - M4
     - ``seam_e_in_*``, then ``seam_e_out_*``
     - from the north end of the core down, 0.288 um apart

Track bus
---------

Each track-bus stage fills three rows: stage 1 the three rows along the
south edge and stage 2 the three along the north edge. Bit ``i`` sits in row
``i mod 3`` of its stage, centred on its pin where the taps allow and always
within one flop width (1.35 um) of it. The registers are placed by script
and fixed before global placement, and placement blockages cover the rest of
these six rows, so that no other cell enters them.

Scan
----

Synthesis maps every register to ``DFFHQNx1``, with every flop that lacks a
scan twin kept out. Each of them is then rebuilt as ``SDFHx1`` of the same
threshold voltage, with its scan enable on ``scan_en``. After global
placement the flops are stitched into 16 chains of equal length (within one
flop): the flops are cut into 16 strips by x, and each chain runs south
through the west half of its strip and back north through the east half, so
that it starts and ends near the scan pins. ``SDFHx1`` has only an inverting
output, so every chain inverts at each flop.

After the tree is built, each chain is stitched again in clock order. Its
flops are grouped by clock leaf and joined from the latest leaf to the
earliest, taking leaves within 4 ps of the latest nearest first, so that
few links launch earlier than they capture. The chain keeps its flops, its
length and its ``scan_in`` and ``scan_out`` buffers. Stitched by location
alone, with a hold margin of 10 ps, 2,808 scan inputs missed hold before
repair and took most of 5,114 hold buffers; in clock order 550 did, and the
tree's repair inserted 2,381 (run ``tile_closure``). The reordered chains
are about 7 mm longer.

Placement builds the ``scan_en`` tree itself: the scan enables are grouped by
the cells of a 24 x 12 grid over the core, each group under a
``BUFx4f_ASAP7_75t_R`` at its centre, and these under 18 ``BUFx12f`` at the
centres of a 6 x 3 grid. Left to repair, the net became a chain of some 30
buffers. ``scan_en`` is timed only in mode ``shift``, where it has 5 ns.

Clock tree and routing
----------------------

Every clock gate is swapped for ``ICGx2_ASAP7_75t_SL`` before the tree is
built, and the tree uses only ``BUFx12f`` and ``BUFx16f`` in SLVT with a
``BUFx16f`` root. The synthesized ``ICGx1`` put the gated registers about
100 ps after the free ones at SS, and the balancer then delayed every free
register to match. Clock wires are estimated as M5.

After the tree the SDC is read again, after a parasitic estimate, so that
the port budgets count from the mean arrival at the registers. Setup is
repaired with a margin of 10 ps and hold with 10 ps at FF, which covers what
flat timing loses against the tile alone, and slew and capacitance keep 10%
margins at placement and global routing. Global routing reads the SDC only
once its wires are estimated.

Global placement runs at a target density of 0.60. At 0.65 the fullest
9 um bins stood at 95% after the tree, and the router's first iteration
left 13,709 markers; at 0.60 they stand at 84% and it left 12,735 (run
``tile_closure``). Global routing keeps back half of M2, 30% of M3 and 20%
of M4 to M6 for detours. Signals use M2 to M6 and the clock M4 to M6, under the top's M7.
Global and detailed routing are separate stages, so a failed detailed
route restarts from ``5_1_grt.odb``.

The routed tile then gets a slew ECO by threshold-voltage swap
(``flow/tile/eco.tcl``, ``5_3_eco.odb``). The flavours of an ASAP7 cell
share one footprint and one set of pin shapes, so a swap needs no new
routing. The wires are extracted in a session of their own
(``flow/common/extract.tcl``), with the nets that share a name with an
instance renamed first, since a SPEF node of such a net reads as a pin of
the instance. Where a pin passes the kit's 320 ps slew limit, every load
of its net goes to the flavour with the least pin capacitance (RVT), and
if the net still passes, its driver goes to SLVT unless that costs hold
at FF. The routed tile's widest sorter buffer (37 loads) fell from 323.5
to 318.4 ps at FF, with 13 cells swapped and no change in slack (run
``tile_eco_vt``). The ECO reads the same extraction as sign-off, so its
threshold is the limit itself: at 312 ps it also swapped 69 scan flops on
a ``scan_en`` branch at 316 ps and cost 6.5 ps of setup at SS. Cloning the
buffer instead had needed a new detailed route of the whole tile (run
``tile_eco``).

Fill goes in after routing, in a stage of its own (``5_route.odb``), with
fillers of all three threshold voltages, because the placer fills each gap
with the implant of its neighbours. The track-bus keep-outs are removed
first. The filler placer leaves a keep-out empty, and
two n-well pieces among the track registers then reached no tap.

The final stage renames the nets that share a name with an instance (the
``scan_en`` tree's branches), since no Verilog reader accepts the pair,
and writes the netlist, DEF, abstract, SPEF and GDS. Each timing view is
written in a session with one corner loaded, from the func SDC without a
driving cell on ``clk``. With several corners loaded, every view gets the
slow clock-to-output, and ``write_timing_model`` would count the driving
cell into every arc.

The top
-------

The top's flops are rebuilt as ``SDFHx1`` at the floorplan. After global
placement they are cut into 16 equal strips by x, and strip ``k`` joins
chain ``k`` on the link between the two tiles it lies between (before tile
0 or after tile 7 at the ends). The chains and their lengths are listed
in the integration notes (Scan). Once the tree is balanced, the tree stage
stitches each strip again, ordered by clock, then by segment, then by the
tree buffer that clocks each flop, each group from the latest to the
earliest arrival at FF, so that only the links between groups launch
earlier than they capture. The strip keeps its flops and its link.

After the placement's repair and legalization, every net that joins the
band to the strip south of the tiles is cut and sent down the nearest
channel between two tiles through two ``BUFx4f_ASAP7_75t_R`` repeaters, one
at each end of the channel (``flow/top/channels.tcl``). These are the
copies of the link mask into their ``cal_valid`` gates and a few repair
nets. Left over a tile, such a net gets repair buffers over the tile in the
re-timing stage, where no cell can sit and no pin can be reached below M7,
and the incremental global route stops on it with ``GRT-0183``.

The ``clk`` tree is built by ``flow/top/cts.tcl`` itself, as a binary
trunk of ``BUFx16f_ASAP7_75t_SL`` along the band, 20 rows above the tiles'
top edge:

#. One leaf buffer stands four rows above each tile's ``clk`` pin and
   drives that pin and the root buffer of the tile's segment.
#. A node midway between each pair of tiles drives two leaves, a node
   midway between each pair of those drives two of them, and the root in
   the middle of the band drives the two halves. A repeater stands every
   half tile pitch (78.4 um), so every tile pin sees the same wire and the
   same eight stages from the clock multiplexer.
#. Each of the top's registers joins a segment by x. The boundary between
   the segments of two neighbouring tiles lies where the fewest links
   between registers less than 20 um apart cross it, nearest the middle,
   so that the two stages of a seam link, in the band above the channel,
   share their branch. The tree builder then builds only the eight
   segments' local trees and the ``axi_clk`` tree
   (``clock_tree_synthesis -clk_nets``), and leaves the trunk alone.

The trunk's buffers are held in place (``FIRM``) once legalized. Three
steps follow by script, each inserting delay stages ahead of the loads
until the measure is within half a stage of its target:

#. Every tile pin is delayed at SS to the latest tile pin, with
   ``BUFx2_ASAP7_75t_R``. The trunk leaves them within 5 ps, so none is
   delayed.
#. Each segment, at its root's input, is delayed at FF to its tile's
   registers: the tile pin plus the middle of the fast view's
   ``min_clock_tree_path`` and ``max_clock_tree_path``.
#. The ``axi_clk`` tree is delayed at FF to the ``clk`` tree's mean
   arrival, because the two clocks are in phase at their ports.

Steps 2 and 3 use ``BUFx16f_ASAP7_75t_SL`` stages, which scale from FF to
SS as the trunk and the tile's tree do. Balanced at SS with
``BUFx2_ASAP7_75t_R``, the top's registers stood 15 ps before the tiles'
at FF, and every input into a tile pin lost that hold margin (run
``top_hold``).

Without the third step every transfer from the AXI registers to the core
registers missed hold by about 380 ps at SS. The tree builder's own tree
for the top, tried first, put the top's registers anywhere from 550 to
825 ps at SS and needed 7,471 hold buffers; the trunk puts the tile pins at
356 to 361 ps and the top's registers at 448 to 484 ps before balancing
(run ``top_cts``).

The top's clock routes on M5 to M7, and over the tiles only M7 is free
for its signals. Global routing assigns layers with their resistance
in view and the most critical tenth of the nets first: with the stock
assignment the scan links from the north middle to tile 0 ran 80 um a
stage on M2 (46 ohm/um, against 19 on M5) and missed setup by 62 ps in mode
func. Hold repair may add buffers up to 60% of the instance count. About
1,900 go in after the tree, 1,400 of them on the inputs into tile pins
(run ``top_hold``).

The rows stop 1.08 um inside the die at the north and south edges. The
grid's M2 to M7 via stacks stand on every rail under the M7 straps, and on
a rail next to the edge they left a port above them no room to turn
aside: 1,374 of the first route's 1,400 violations lay in the two edge
rows (run ``top_route``). Each stack has one column of cuts, with its M3,
M4 and M5 pads on the routing tracks. Its M6 pad is left off the M6
tracks: with both the M4 and the M6 pad on their tracks, the V4 and V5
cuts of a stack lay apart where the two tracks did, pdngen joined them
with a 24 nm M5 piece beside the 46 nm pad, and the kit's deck marked
each such jog under M5.AUX.3 (356 markers in run ``signoff_2a89544``).

Repair at the tree and at global routing keeps a setup margin of 25 ps and
a hold margin of 12 ps, and global routing's repair keeps 20% slew and
capacitance margins. The first routed top lost 70 ps of setup against
global routing on the wrap's longest stage, 7 ps of hold at FF, and had 13
pins over the slew limit. Hold from ``scan_en`` is repaired in a second
pass with ``scan_en`` free and launched at the registers' mean ``clk``
arrival, as mode shift launches it on ``scan_clk``. Under the func
constraints ``scan_en`` is held low and its paths go untimed, and mode
shift missed hold at the top's SE pins by 39 ps.

The top is placed, given its trees and routed globally on the tile's views
from global routing, so that it can go ahead while the tile is routed in
detail. Once the tile's final views exist, a re-timing stage
(``flow/top/retime.tcl``, ``5_2_retime.odb``) times the top on them
(``TOP_ECO_TILE_DIR``) with global-route parasitics and repairs slew with
25% and capacitance with 20% margins, setup with 50 ps and hold with 20 ps,
hold from ``scan_en`` as above, and every tile pin on a tie net gets a tie
cell of its own. Once the hold buffers and tie cells are legalized and
their nets routed globally, slew and capacitance are repaired once more
with the same margins on the final estimates: in run ``signoff_fdfbaa3``
four placement buffers left by the first repair reached 325 to 329 ps at
SS after routing, over the 320 ps limit. The margins cover what extraction takes from the
global-route estimates: on the routed top of run ``top_route_edge`` the same
netlist read +19.0 ps of setup and +9.8 ps of hold on the estimates and
-19.6 ps and -7.1 ps extracted, with up to 25 ps of hold lost on one
endpoint (run ``top_retime``). The moved nets are routed globally again,
and the top is then routed in detail once (``5_3_droute.odb``).

The router keeps a few markers through every iteration on M3 beside the
supply via stacks in the band and the channels, mostly on ``scan_en``
branches. The one box where every earlier route left a marker is kept out
of the signal wires during the route. A marker that still survives goes
to the route-fix stage (``flow/top/route_fix.tcl``, ``5_3_route_fix.odb``):
its signal nets lose their wires, a routing obstruction covers its box,
the router runs again, and the obstructions are removed. With no marker
left, the stage saves the database unchanged.

The routed top is extracted in a session of its own and gets a
threshold-voltage ECO (``flow/top/eco.tcl``, ``5_4_eco.odb``) on the
tile's final views. The flavours share footprint and pins, so nothing is
routed again. Loads go to RVT and drivers to SLVT for pins within 5% of
their slew limit, cells on setup paths under 1% of the period go to LVT
and then SLVT, and cells on hold paths under 3 ps at FF go to RVT, each
swap kept only where its goal improves and the other check keeps its
margin.

A hold ECO (``flow/top/hold_eco.tcl``, ``5_5_hold.odb``) follows on the
same extraction. In run ``signoff_fdfbaa3`` the routed clocks shifted by
about 42 ps between ``axi_clk``'s registers and ``clk``'s registers in the
configuration fan-out, against the re-timing stage's estimates, and hold
at FF missed by 24.5 ps; flat timing missed hold by up to 18.9 ps on paths
from the tiles' outputs, where the tile's fast view reads each output's
hold 10 to 24 ps later than the flat netlist (run ``flat_timing_table``).
The stage repairs hold at FF to a margin of 10 ps (sign-off's 3 ps plus
the 5 to 7 ps by which the fast view reads the hold of the tile's inputs
later than flat timing), with the tiles' delays to their outputs taken
early by 0.85 in place of the constraints' 0.95 in that session only, and
keeps 1% of the period for setup at SS. Every cell that was there before
is locked during legalization, so that only the delay cells move; the
nets on them lose their wires and are routed again, globally and in
detail. The rows are then filled.

The hold ECO runs twice. The detailed route of the first pass
(``5_5_hold.odb``) may route again nets that the pass did not touch: in run
``signoff_0391ddc`` it shortened two ``axi_clk`` chain nets of the clock
tree (19.1 to 13.9 fF and 17.0 to 11.8 fF), every ``axi_clk`` register
clocked 10.5 ps earlier at FF, and two ``axi_clk``-to-``clk`` paths that
the pass had left at +10.5 and +10.2 ps reached sign-off at -0.32 and
-0.09 ps. The first pass's database is therefore extracted in a session of
its own (``5_5_extract.spef``) and the same script runs again on it
(``5_6_hold.odb``), so that the stage ends judged on the wires that the
first pass left.

A last ECO on the second pass's database (``flow/top/clock_fix.tcl``,
``5_7_clock.odb``) moves every register clock pin that lies more than
100 um from its leaf buffer to the nearest leaf of the same segment, and
routes the changed nets again. The segment trees' sink clustering can give
a leaf one register in the next channel: in run ``signoff_0b4df7a``
``u_seam_ring.eastward_first_data[119]_reg`` hung 153 um from its leaf and
its clock pin read 158.8 ps of slew at TT against sign-off's 60 ps. The
final stage reads this database.

Every stage that times reads or estimates the parasitics before the SDC,
and again after it, as sign-off reads SPEF, SDC and SPEF, so that
``at_mean_arrival`` picks the budgets' reference register from wired
arrivals. Read the other way round, the earlier ECO picked a register 18 ps
later than sign-off's, and ``scan_in[15]`` into tile 0 read -31.2 ps there
against -13.0 ps in sign-off on the same database.

The top's grid joins the tiles' M6 straps from M7, in a macro grid whose
halo is one row tall. A halo of two rows took the vias off the first rail
of the rows beside every tile, and the cells on it then dropped 3.2% of
the supply.

Project checks
--------------

These scripts cover what ``signoff`` does not measure. Each ends in one
PASS or FAIL line, and each has a damaged input under ``tests/cases`` on
which it is seen to fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``xcheck``
     - four-state simulation of ``grs_top`` in Icarus: no valid, first,
       ready or response output is unknown after reset
   * - ``scan-sim-tile``, ``scan-sim-top``
     - traces every chain of the final netlist and shifts a random pattern
       through it
   * - ``check-vt-tile``, ``check-vt-top``
     - SLVT share of each level, at most 32%
   * - ``check-utilization``
     - the frozen tile outline, and 54% of its core for the frozen netlist
   * - ``check-channels``
     - every channel between tiles at most 10 um
   * - ``ir-tiles``
     - the IR-drop report of every tile instance, described in the
       integration notes (IR drop)
   * - ``flat-timing``
     - both levels' final netlists and parasitics together, in both modes
       at SS and FF, and in mode func a table of worst slack by tile port
       group on the tile's views against flat (a group without a path
       fails it)
   * - ``check-clock-insertion``
     - the routed top's arrival at every tile ``clk`` pin plus the latest
       clock path of the tile's SS view, against the 600 ps that the
       specification derives (Clock tree)

Building and checking
---------------------

The flow is one Tcl script per stage under ``flow/tile``, driven by
``flow/tile.mk``. Each stage saves its database in ``build/grs_tile`` and is
rerun when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``tile-synth``
     - ``1_synth.v``: Yosys, for delay at SS, LVT and RVT
   * - ``tile-scan``
     - ``2_1_scan.odb``: scan flops
   * - ``tile-floorplan``
     - ``2_2_floorplan.odb``: outline, rows, tracks, taps, seam corners
   * - ``tile-pdn``
     - ``2_3_pdn.odb``: power grid
   * - ``tile-pins``
     - ``2_4_pins.odb``: pins
   * - ``tile-global-place``
     - ``3_1_global_place.odb``: track-bus rows, global placement, scan
       chains
   * - ``tile-place``
     - ``3_2_place.odb``: port buffers, repair, detailed placement, worst
       paths at SS in ``reports/``
   * - ``tile-ir``
     - first estimate of the tile's own static drop at the typical corner
   * - ``tile-ci``
     - constraints of both modes, supplies and legal placement after global
       placement, the floorplan check, and the check's own failure on a
       damaged tile
   * - ``tile-check``
     - the floorplan and scan check on the placed tile
   * - ``tile-early``
     - ``signoff run --early`` on the placed tile
   * - ``tile-image``
     - ``3_2_place.png``, the placed tile with its units in colour
