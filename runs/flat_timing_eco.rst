Flat timing after the ECO
=========================

Run ``flat_timing_eco``: ``make flat-timing`` on the final netlists and
SPEF of ``top_route_fix`` and ``tile_eco_vt``, in both modes at SS and FF,
one thread a run, four runs side by side beside the top's sign-off run.
Slack in ps, groups by where a path starts and ends.

.. code-block:: text

   Flat timing of grs_top, clocks propagated, parasitics spef
   Top: build/grs_top/6_final.v build/grs_top/6_final.spef
   Tile: build/grs_tile/6_final.v build/grs_tile/6_final.spef

   mode   corner verdict  runtime
   func   slow  FAIL       641 s
   func   fast  PASS       718 s
   shift  slow  PASS       692 s
   shift  fast  PASS       721 s

   mode   corner group           setup wns  setup tns  fails   hold wns   hold tns  fails
   func   slow  tile                 15.6        0.0      0       22.5        0.0      0
   func   slow  tile_to_tile        359.8        0.0      0      212.7        0.0      0
   func   slow  tile_to_top          12.2        0.0      0       34.9        0.0      0
   func   slow  top                  12.3        0.0      0       34.5        0.0      0
   func   slow  top_to_tile         -22.8      -22.8      1       56.3        0.0      0
   func   fast  tile                405.2        0.0      0        2.8        0.0      0
   func   fast  tile_to_tile        606.7        0.0      0       96.9        0.0      0
   func   fast  tile_to_top         281.0        0.0      0        2.6        0.0      0
   func   fast  top                 287.5        0.0      0        4.0        0.0      0
   func   fast  top_to_tile         251.9        0.0      0        2.6        0.0      0
   shift  slow  tile               8802.6        0.0      0       22.5        0.0      0
   shift  slow  tile_to_tile       9146.8        0.0      0      212.7        0.0      0
   shift  slow  tile_to_top        6993.7        0.0      0       34.9        0.0      0
   shift  slow  top                5810.8        0.0      0       33.0        0.0      0
   shift  slow  top_to_tile        5381.2        0.0      0       53.1        0.0      0
   shift  fast  tile               9192.2        0.0      0        2.8        0.0      0
   shift  fast  tile_to_tile       9393.8        0.0      0       96.9        0.0      0
   shift  fast  tile_to_top        7256.6        0.0      0        2.6        0.0      0
   shift  fast  top                6343.6        0.0      0        4.0        0.0      0
   shift  fast  top_to_tile        6092.4        0.0      0        1.9        0.0      0

Three of the four runs pass. Against ``flat_timing_edge``, the wrap from
tile 0 went from -12.8 to +12.2 ps and the top's hold at FF from -6.4 to
+4.0 ps (func) and from -4.5 to +4.0 ps (shift).

The one miss is the path of ``flat_timing_edge``: ``scan_in[15]``, at the
north middle with a fifth of the period as its input delay, into the scan
input (SI) of ``u_tile0/trk_out[237]_reg``, the first flop of tile 0's
chain 15, at -22.8 ps in mode func at SS:

.. code-block:: text

                      577.1  577.1   clock network delay (propagated)
                      188.2  765.3 ^ input external delay
     1    2.1   21.7    8.5  773.8 ^ scan_in[15] (in)
     1   23.6   85.8   53.8  827.6 ^ input2162/Y (BUFx5_ASAP7_75t_R)
     1   25.9   62.0   73.0  900.6 ^ place14537/Y (BUFx6f_ASAP7_75t_L)
     1   28.3  130.7  107.5 1008.1 ^ place14536/Y (BUFx3_ASAP7_75t_L)
     1   32.1  129.2   82.4 1090.5 ^ place14535/Y (BUFx3_ASAP7_75t_SL)
     1   27.3  128.1  104.8 1195.4 ^ place14534/Y (BUFx3_ASAP7_75t_L)
     1    0.7   18.7  111.4 1306.7 ^ u_tile0/hold6609/Y (BUFx2_ASAP7_75t_R)
     1    7.2   49.1   39.4 1346.1 ^ u_tile0/input4583/Y (BUFx2_ASAP7_75t_L)
     1    7.8   65.3   65.2 1411.2 ^ u_tile0/hold6610/Y (BUFx2_ASAP7_75t_R)
                65.7    3.3 1414.5 ^ u_tile0/trk_out[237]_reg/SI (SDFHx1_ASAP7_75t_L)
                      505.2 1446.3   clock network delay (propagated)
                      -28.2 1418.1   clock uncertainty
                      -26.4 1391.7   library setup time
                             -22.8   slack (VIOLATED)

Sign-off at the top times the same path to the tile's pin against the
tile's Liberty view and finds +15.2 ps (``signoff_top_fix``). The view's
setup on ``scan_in[15]`` is a scalar (-0.36 ps rise, -9.61 ps fall,
``grs_tile_slow.lib``), written with the driving cell of the tile's SDC on every input;
the top drives the pin through 600 um of BUFx3 stages with slews near
130 ps, and the tile's first hold buffer behind the pin (``hold6609``)
then takes 111 ps. That is where flat timing loses 38 ps against the view.
The path carries data only in mode shift, whose top_to_tile paths have at
least 5.4 ns of setup slack flat at SS; in mode func ``scan_en`` is 0 and the flop takes D. No exception is
written for it, and the miss stands as flat timing's one failure.
