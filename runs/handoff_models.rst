Top hand-off models against flat timing
=======================================

Run ``handoff_models``: ``make handoff``, ``make handoff-compare`` and
``make handoff-compare-bad`` at commit 05aa312 on the final top of run
``signoff_05aa312``.

``write_timing_model`` leaves the constraints' derates out of a model's
input checks and writes each clock-to-output arc as one table of the late
delay. On this top that made the models optimistic for the chip by up to
30.6 ps in setup and 29.6 ps in hold at the inputs, and by 53.4 ps in the
early delay of ``trk_out`` (the failing case below). The block's own hold
margin at FF is under 10 ps, so a chip path that such a model passes could
fail inside the block.

Each corner now has a late model for setup (``grs_top_ss.lib``) and an
early one for hold (``grs_top_ss_min.lib``). Both carry input checks
measured on the routed top with its parasitics and the derates, at the
bottom (hold) and top (setup) of the data slew range, each raised to the
flat figure (top and tile netlists with their parasitics) where that is
worse. The early clock-to-output arcs come from flat timing, since the
tile's view has one late arc. The arcs are exact at 4 fF. Because the
early arcs and every raised figure equal flat timing, for those the
comparison shows only that the files are read back as written; the
measured checks and the late arcs are compared in earnest.

SS, tolerance 0.5 ps:

.. code-block:: text

   Top model against flat timing at slow, ps: input setup and hold checks, clock-to-output delay late (setup) and early (hold) at 4 fF
   Margin is model minus flat for checks and late delays, flat minus model for early delays; * marks a model optimistic by over 0.5 ps
   group    dir  | setup: model, flat, margin, worst port            | hold: model, flat, margin, worst port
   cal      in   |   -279.8   -281.3     1.5  cal_valid[11] rise     |    364.7    364.3     0.4  cal_valid[1] fall
   trk_in   in   |   -269.1   -271.9     2.8  trk_in[1872] rise      |    414.7    413.6     1.1  trk_in[1257] fall
   trk_out  out  |    779.7    771.5     8.3  trk_out[765] fall      |    666.1    666.1    -0.0  trk_out[1007] rise
   list     out  |    750.9    740.0    10.8  list_data[220] fall    |    630.5    630.5    -0.0  list_data[101] fall
   s_axi    in   |   -295.8   -295.8    -0.0  s_axi_awaddr[7] rise   |    351.3    351.3    -0.0  s_axi_araddr[4] fall
   s_axi    out  |    697.6    697.6    -0.0  s_axi_rdata[0] fall    |    639.5    639.5    -0.0  s_axi_rdata[29] rise
   reset    in   |   -261.6   -261.6    -0.0  rst_n rise             |    384.9    384.9    -0.0  axi_rst_n fall
   scan     in   |    102.5     99.9     2.6  scan_in[0] rise        |    133.8    132.4     1.5  scan_in[8] fall
   scan     out  |   1185.2   1174.3    10.9  scan_out[4] fall       |   1030.1   1030.1    -0.0  scan_out[4] fall
   compare: PASS

FF:

.. code-block:: text

   Top model against flat timing at fast, ps: input setup and hold checks, clock-to-output delay late (setup) and early (hold) at 4 fF
   Margin is model minus flat for checks and late delays, flat minus model for early delays; * marks a model optimistic by over 0.5 ps
   group    dir  | setup: model, flat, margin, worst port            | hold: model, flat, margin, worst port
   cal      in   |   -227.7   -229.2     1.5  cal_valid[15] rise     |    301.9    301.6     0.3  cal_valid[1] fall
   trk_in   in   |   -232.9   -235.4     2.5  trk_in[1872] rise      |    331.8    331.3     0.5  trk_in[1257] fall
   trk_out  out  |    520.3    516.1     4.1  trk_out[1277] fall     |    422.4    422.4    -0.0  trk_out[1002] rise
   list     out  |    503.7    497.9     5.8  list_data[184] fall    |    400.4    400.4    -0.0  list_data[103] fall
   s_axi    in   |   -240.7   -240.7    -0.0  s_axi_awaddr[11] fall  |    316.0    316.0    -0.0  s_axi_awaddr[2] rise
   s_axi    out  |    460.8    460.8    -0.0  s_axi_bvalid rise      |    421.2    421.2    -0.0  s_axi_awready rise
   reset    in   |   -226.7   -226.7    -0.0  rst_n fall             |    312.4    312.4    -0.0  axi_rst_n fall
   scan     in   |     17.0     15.2     1.9  scan_in[14] rise       |     98.2     97.2     0.9  scan_in[8] fall
   scan     out  |    796.9    791.0     5.8  scan_out[4] fall       |    692.5    692.5    -0.0  scan_out[10] rise
   compare: PASS

The failing case, the same comparison on the models as
``write_timing_model`` writes them (FF):

.. code-block:: text

   compare: miss: reset in setup: 4 edges optimistic, worst axi_rst_n rise, model -160.8, flat -133.0, by 27.8 ps
   compare: miss: cal in setup: 2240 edges optimistic, worst cal_valid[22] rise, model -255.5, flat -241.6, by 13.9 ps
   compare: miss: s_axi in setup: 138 edges optimistic, worst s_axi_awvalid fall, model -101.7, flat -71.0, by 30.6 ps
   compare: miss: scan in setup: 32 edges optimistic, worst scan_in[11] fall, model 59.3, flat 86.7, by 27.4 ps
   compare: miss: trk_in in setup: 4096 edges optimistic, worst trk_in[1171] rise, model -249.9, flat -237.0, by 12.9 ps
   compare: miss: reset in hold: 4 edges optimistic, worst rst_n fall, model 281.0, flat 309.8, by 28.8 ps
   compare: miss: cal in hold: 2240 edges optimistic, worst cal_data[1185] fall, model 300.4, flat 321.2, by 20.8 ps
   compare: miss: s_axi in hold: 138 edges optimistic, worst s_axi_wstrb[2] fall, model 264.5, flat 294.1, by 29.6 ps
   compare: miss: scan in hold: 32 edges optimistic, worst scan_in[12] fall, model 5.3, flat 38.3, by 33.0 ps
   compare: miss: trk_in in hold: 4096 edges optimistic, worst trk_in[1262] fall, model 299.8, flat 320.8, by 21.1 ps
   compare: miss: list out late: 672 edges optimistic, worst list_first[4] fall, model 520.4, flat 534.4, by 14.0 ps
   compare: miss: s_axi out late: 78 edges optimistic, worst s_axi_arready fall, model 454.5, flat 472.0, by 17.4 ps
   compare: miss: scan out late: 32 edges optimistic, worst scan_out[8] fall, model 776.2, flat 808.0, by 31.8 ps
   compare: miss: trk_out out late: 4096 edges optimistic, worst trk_out[1025] fall, model 510.9, flat 525.9, by 15.0 ps
   compare: miss: list out early: 672 edges optimistic, worst list_first[4] fall, model 520.4, flat 464.6, by 55.8 ps
   compare: miss: s_axi out early: 78 edges optimistic, worst s_axi_wready rise, model 465.0, flat 421.4, by 43.6 ps
   compare: miss: scan out early: 32 edges optimistic, worst scan_out[5] fall, model 824.8, flat 751.9, by 72.9 ps
   compare: miss: trk_out out early: 4096 edges optimistic, worst trk_out[1033] rise, model 507.7, flat 454.3, by 53.4 ps
   compare: FAIL
   handoff-compare-bad: the underated models failed the comparison

Not compared: the TT models; loads other than 4 fF (the early arcs are
optimistic by about 5% of the extra load delay well above it); clock
slews other than those at which the models are written.
