Tile views against flat timing
==============================

The top's sign-off times every path into and out of a tile against the
tile's Liberty view, and flat timing times the same paths through the
tile's own netlist and SPEF. Run ``flat_timing_table`` is ``make
flat-timing`` in mode ``func`` at SS and FF on the final netlists and SPEF
of ``top_route_fix`` and ``tile_eco_vt``, one thread a run, the two runs
side by side (900 s), with the new table of worst slack by tile port
group. The view side of the table is an sta session on the top's final
netlist and SPEF with the tile's signed-off views, read as sign-off reads
them. Run ``flat_timing_table_bounded`` is ``make flat-timing-table`` on
the same flat logs with the views that the changed views script writes
(run ``views_bounded``).

Table
-----

Slack in ps. The gap is flat minus view, so a negative gap is a view that
is optimistic, and ``*`` marks a gap over 10 ps.

.. code-block:: text

   flat_timing_table: signed-off views
   group      dir  | slow setup            | slow hold             | fast setup            | fast hold
                   |   view   flat    gap  |   view   flat    gap  |   view   flat    gap  |   view   flat    gap
   cal        in   |  201.2  201.2    0.0  |   85.0   59.2 -25.8*  |  378.4  367.4 -11.0*  |   10.0    3.1   -6.9
   trk_in     in   |  242.6  242.2   -0.4  |   81.6   56.3 -25.3*  |  425.7  414.1 -11.6*  |    9.2    2.6   -6.6
   trk_out    out  |  316.5  313.9   -2.6  |  124.8  110.4 -14.4*  |  435.5  443.9    8.4  |   65.7   49.6 -16.1*
   list       out  |  220.4  220.5    0.1  |  129.6  113.7 -15.9*  |  344.9  354.1    9.2  |   67.8   50.7 -17.1*
   cfg        in   |  278.0  193.0 -85.0*  |  130.5  110.7 -19.8*  |  512.8  470.1 -42.7*  |   41.9   30.4 -11.5*
   cfg        out  |  341.2  348.4    7.2  |   81.1   61.3 -19.8*  |  553.2  555.1    1.9  |   50.2   39.1 -11.1*
   seam_west  in   |  101.0  115.7   14.7* |  141.3  119.7 -21.6*  |  441.6  445.4    3.8  |   52.4   39.8 -12.6*
   seam_west  out  |    5.4   12.2    6.8  |   72.6   52.4 -20.2*  |  332.0  334.6    2.6  |   31.1   20.0 -11.1*
   seam_east  in   |  102.2  115.5   13.3* |  160.2  136.2 -24.0*  |  435.2  437.1    1.9  |   65.1   51.6 -13.5*
   seam_east  out  |  121.6  121.7    0.1  |   66.1   48.1 -18.0*  |  416.9  408.4   -8.5  |   26.6   16.3 -10.3*
   rst_frame  in   |  107.3   67.2 -40.1*  |  153.0  133.6 -19.4*  |  411.7  388.4 -23.3*  |   57.7   46.5 -11.2*
   scan       in   |   16.4  -22.8 -39.2*  |  141.7  132.2   -9.5  |  287.8  251.9 -35.9*  |   46.7   40.3   -6.4
   scan       out  |   15.0   16.2    1.2  |   52.3   34.9 -17.4*  |  271.3  281.0    9.7  |   12.3    2.6   -9.7
   views slow: 0 pins over their slew limit, 0 of them tile pins
   views fast: 0 pins over their slew limit, 0 of them tile pins
   table: PASS

   flat_timing_table_bounded: views with derated, slew-bounded input checks
   cal        in   |  188.2  201.2   13.0* |   63.8   59.2   -4.6  |  369.3  367.4   -1.9  |   -1.6    3.1    4.7
   trk_in     in   |  228.4  242.2   13.8* |   61.1   56.3   -4.8  |  415.6  414.1   -1.5  |   -2.3    2.6    4.9
   trk_out    out  |  311.8  313.9    2.1  |  129.0  110.4 -18.6*  |  433.2  443.9   10.7* |   67.7   49.6 -18.1*
   list       out  |  215.7  220.5    4.8  |  133.6  113.7 -19.9*  |  342.7  354.1   11.4* |   69.6   50.7 -18.9*
   cfg        in   |  267.2  193.0  -74.2* |  110.0  110.7    0.7  |  503.8  470.1  -33.7* |   30.3   30.4    0.1
   cfg        out  |  336.5  348.4   11.9* |   85.3   61.3  -24.0* |  551.0  555.1    4.1  |   52.3   39.1  -13.2*
   seam_west  in   |  117.0  115.7   -1.3  |  107.7  119.7   12.0* |  443.8  445.4    1.6  |   34.9   39.8    4.9
   seam_west  out  |    0.8   12.2   11.4* |   76.8   52.4  -24.4* |  329.8  334.6    4.8  |   33.1   20.0  -13.1*
   seam_east  in   |  116.0  115.5   -0.5  |  125.3  136.2   10.9* |  436.2  437.1    0.9  |   45.2   51.6    6.4
   seam_east  out  |  116.9  121.7    4.8  |   70.4   48.1  -22.3* |  414.7  408.4   -6.3  |   28.7   16.3  -12.4*
   rst_frame  in   |   96.7   67.2  -29.5* |  131.8  133.6    1.8  |  402.8  388.4  -14.4* |   45.9   46.5    0.6
   scan       in   |    3.8  -22.8  -26.6* |  120.0  132.2   12.2* |  277.9  251.9  -26.0* |   34.8   40.3    5.5
   scan       out  |   10.3   16.2    5.9  |   56.5   34.9  -21.6* |  269.0  281.0   12.0* |   14.3    2.6  -11.7*
   views slow: 805 pins over their slew limit, 805 of them tile pins
   views fast: 764 pins over their slew limit, 764 of them tile pins
   table: PASS

The columns are regrouped from the table file (``table_func.txt``). Every
group was timed on both sides, so both tables pass; a group without a
path fails them, as ``make flat-timing-table-bad`` shows on a view whose
scan inputs carry no checks:

.. code-block:: text

   table: view func slow scan in setup: no path
   table: view func slow scan in hold: no path
   table: FAIL
   flat-timing-table-bad: the damaged view failed the table

Causes of the gaps
------------------

The worst path of a group is not always the same path on both sides, so
each gap was also read on one pin: the tile pin of the flat run's worst
path, timed on the views.

.. list-table::
   :header-rows: 1

   * - Cause
     - Rows over 10 ps
     - Size
   * - ``write_timing_model`` leaves the SDC's derates out of the input
       checks, and the top's derates do not reach a check arc
     - signed-off views: every input hold at SS (-19 to -26), cfg, seam
       and rst_frame hold at FF (-11 to -14), cal and trk_in setup at FF
       (-11)
     - 13 to 16 ps at SS, 8 to 10 ps at FF, measured on the tile alone at
       the drive that the views were written with
   * - The signed-off views count the ``BUFx2`` driving cell of the tile
       SDC into each input check, and the top adds its own driver
     - signed-off views: part of every input hold gap; seam setup at SS,
       where the same pin gives +6.6 (``u_tile0/seam_w_in_data[18]``,
       109.1 view against 115.7 flat)
     - 3.7 ps on a 1 fF pin at SS, about 10 ps on the 5.7 fF seam pins
   * - Slew at the tile pin far above the one the view holds for
     - cfg, rst_frame and scan setup on both view sets; seam and scan hold
       on the bounded views (pessimistic there, as hold is written at the
       bottom of the range)
     - ``u_tile6/cfg_valid`` 533 ps: 283.6 signed-off view, 272.8
       bounded, 193.0 flat. ``u_tile7/rst_n`` 150 ps: 107.3, 96.7, 67.2.
       ``u_tile0/scan_in[15]`` 183 ps: 16.4, 3.8, -22.8.
       ``u_tile7/seam_w_in_data[16]`` 70 ps hold: 141.3, 107.7, 119.7
   * - Port budgets count from the mean clock arrival, which flat timing
       takes over the tiles' registers too and sign-off over the top's own
     - every path from or to a top port; with the bounded views, 8.2 of
       the 13.0 and 13.8 ps of cal and trk_in setup at SS, the rest being
       the bound (pins at 13 to 16 ps against 30 ps)
     - reference 577.1 flat against 585.3 on the views (setup) and 502.7
       against 509.5 (hold) at SS, 401.0 against 395.4 and 349.5 against
       345.2 at FF
   * - The signed-off views were written with no slew on ``clk``; the top
       delivers 18 to 20 ps at SS and 13 to 14 ps at FF
     - part of cal and trk_in setup at SS and of the FF hold on the
       signed-off views
     - the tile's insertion delay is 4.5 ps longer at 20 ps (SS) and
       2.3 ps at 14 ps (FF)
   * - The clock-to-output arc of a view is one table, the late delay,
       which hold at the top uses too; the top's 5% derate applies to it
       as a cell arc
     - every output hold on both view sets (-14 to -24 at SS, -10 to -19
       at FF); grows by the clock slew above on the bounded views
     - ``trk_out[21]`` of the tile at SS without derates: worst late path
       377.1 ps (fall), worst early path 350.5 ps (rise); the view's rise
       table gives 368 ps at 2.9 fF
   * - The same arc is 5 to 12 ps slower than the tile's own path at the
       top's load
     - output setup on the bounded views (+10.7 to +12.0, view
       pessimistic)
     - ``u_tile4/trk_out[21]`` at SS: 380.3 ps on the view at 3.2 fF
       against about 370 ps through the netlist, both before the top's
       derate; not decomposed further

With the bounded views, and apart from the port budget reference, every
input gap on a pin inside the range is within 5 ps. Cal and trk_in setup
at SS are 8.2 ps of reference plus the bound, and their hold at SS is the
reference (6.8 ps) less the bound. Every input setup gap over 10 ps is a
pin above the slew limit that the views now state.

Slew range of the views
-----------------------

Run ``views_slew_sweep`` times the final tile (``6_final.v`` with
``6_final.spef``, constraints of mode func, no driving cell) with
``set_input_transition`` from 5 to 160 ps on every data input, one sta
session a corner, and compares each pin's setup and hold slack with the
slack that the signed-off view gives the same arrival. Worst pin of each
group, tile slack minus view slack, in ps at SS:

.. code-block:: text

   slew    cal setup/hold   cfg setup/hold   seam_w setup/hold   scan setup/hold
   5        -9.1  -24.8      -7.9  -19.6       8.6  -39.1        -8.2  -19.5
   20      -14.6  -19.8     -13.4  -14.6       3.0  -34.0       -13.7  -14.5
   60      -28.4   -7.4     -27.2   -2.1     -10.6  -21.8       -27.5   -2.1
   130     -45.0    6.7     -43.8   12.9     -26.8   -7.5       -44.0   12.7
   drive   -15.5  -15.9     -13.4  -13.8     -13.5  -13.9       -14.2  -14.5

No slew brings the signed-off views within a few ps of the tile, because
of the missing derates. A tile input path gains 0.31 to 0.38 ps of delay
for each ps of input slew at SS (0.22 to 0.31 at FF), so a scalar check
holds at one slew only. The views script now measures the input checks
itself, with the derates, no driving cell and the clock pin at the top's
slew: hold at the bottom of the range and setup at its top, so that inside
the range a view is never optimistic. The bounded views against a second
sweep with the same clock slew at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Data inputs (ps)
     - Clock pin (ps)
     - Most pessimistic, setup / hold (ps)
     - Optimism above the range (ps per ps)
   * - SS
     - 8 to 30
     - 20, limit 30
     - 8.3 at 8 ps / 7.5 at 30 ps
     - 0.34
   * - TT
     - 6 to 25
     - 16, limit 25
     - 6.4 / 6.4
     - 0.38
   * - FF
     - 4 to 20
     - 14, limit 25
     - 5.1 / 4.9
     - 0.26

Each view carries the
top of its data range as ``max_transition`` on every data input and the
clock limit on ``clk``. OpenSTA and sign-off both read it:

.. code-block:: text

   view: 805 pins over their slew limit, 805 of them tile pins   (SS)
   u_tile6/cfg_valid                      30.00  532.96 -502.96 (VIOLATED)
   u_tile0/scan_in[15]                    30.00  183.16 -153.16 (VIOLATED)

   FAIL  electrical   7 of 13 items passed, 446 s
     fail slew/func/SS: 805 pins over; worst u_tile7/seam_e_in_data[32] 2.881 ns (at most 0.03)
     fail slew/func/TT: 767 pins over; worst u_tile7/seam_e_in_data[32] 2.883 ns (at most 0.025)
     fail slew/func/FF: 764 pins over; worst u_tile7/seam_e_in_data[32] 2.887 ns (at most 0.02)

The signed-off views give no violation on the same top. The pins over the
limit at SS are 641 seam inputs (mostly ``INVx1`` drivers into 5.7 fF
pins, 80 to 100 ps), 128 scan inputs, 8 each of ``scan_en``, ``rst_n`` and
``cfg_valid``, 4 each of ``cfg_write`` and ``frame_start``, and 4 other
configuration inputs. Seven of the seam inputs are ``seam_e_in_data[32]``,
which one ``TIELOx1`` holds across the whole row (0.9 to 2.9 ns).

The top's repair reads the limit too. ``repair_design`` on a copy of the
placed top (``3_place.odb`` of ``top_route_fix``, placement parasitics,
the bounded SS view, run ``repair_bounded``) took the tile pins over the
limit from 817 to 36:

.. code-block:: text

   repair_test before: 817 tile pins over their limit, 818 pins in all
   [INFO RSZ-0034] Found 807 slew violations.
   [INFO RSZ-0038] Inserted 937 buffers in 807 nets.
   repair_test after: 36 tile pins over their limit, 36 pins in all

Eight of the 36 are the tied ``seam_e_in_data[32]`` pins, which repair
does not buffer; the others are within 15 ps of the limit and need a slew
margin. The database was not written.

What failed or was not checked
------------------------------

- Flat timing at SS fails as before (-22.8 ps, ``scan_in[15]`` into
  ``u_tile0``). On the bounded views the top fails sign-off's electrical
  check on 805 pins and hold at FF on ``u_tile4/trk_in[189]`` (-2.3 ps,
  flat +2.6 ps). The top was not repaired against the bounded views.
- The output hold of the views stays optimistic by 10 to 24 ps.
- Mode shift has no table; only mode func was run.
- Sign-off ran ``electrical`` alone on the bounded views.
