Second pass of the top's hold ECO, on the first pass's own extraction
======================================================================

Run ``top_hold_eco2``: the flow files of commit fb7340b on the build of
the whole run ``signoff_0391ddc`` (its tile, its top up to the first hold
pass ``5_5_hold.odb``), at 4 threads in place of the 12 that the make
files pin, beside the first steps of the whole run ``signoff_fb7340b``.
The stages ran by hand, in the order that ``flow/top_back.mk`` gives
them: ``flow/common/extract.tcl`` on ``5_5_hold.odb`` (19 s),
``flow/top/hold_eco.tcl`` as pass ``hold_eco2`` on that extraction
(3,287 s, nearly all of it the detailed route at 4 threads),
``flow/top/final.tcl`` (26 s), then ``signoff run signoff/grs_top.toml
--only slack,electrical -j 4``.

Why
---

In ``signoff_0391ddc`` the top's sign-off failed ``slack`` alone, on hold
at FF in mode func: -0.32 ps at
``u_cfg_fanout.return_band_rdata[105]_reg/SI`` from
``s_axi_rdata[25]_reg`` and -0.09 ps at ``u_cfg_fanout.issue_wdata[16]_reg/D``
from ``request_wdata[16]_reg``, both from ``axi_clk`` into ``clk``. Timed
with the hold ECO's own set-up, both paths read +10.5 and +10.2 ps on the
ECO's input and -0.32 and -0.09 ps on the final database: the ECO's
detailed route (751 markers after its first iteration) routed again the
``axi_clk`` chain nets ``clk_axi_chain_1_net`` (19.10 to 13.93 fF) and
``clk_axi_chain_2_net`` (16.99 to 11.81 fF), which it had not touched, and
every ``axi_clk`` register clocked 10.5 ps earlier at FF (launch 338.99 to
328.47 ps; the capture clock 404.95 to 405.29 ps). The ECO never timed the
wires that its own route left.

Fix
---

Commit fb7340b runs the hold ECO twice. The first pass's database is
extracted in a session of its own (``5_5_extract.spef``), and the same
script runs again on that database and extraction (``5_6_hold.odb``),
with the same margins (10 ps of hold at FF, 1% of the period of setup at
SS, the tiles' outputs early-derated by 0.85 in that session). The final
stage reads the second pass's database.

Result
------

The second pass's own timing of its input agrees with the sign-off that
failed (hold at FF -0.3 ps):

.. code-block:: text

   hold_eco2_before fast: setup WNS 225.6 ps, TNS 0.0 ps, hold WNS -0.3 ps, TNS -0.4 ps
   hold_eco2_before: tile_to_top      7 endpoints below 10.0 ps of hold at FF, worst 7.2 ps
   hold_eco2_before: top             44 endpoints below 10.0 ps of hold at FF, worst -0.3 ps
   hold_eco2_before: top_to_tile      0 endpoints below 10.0 ps of hold at FF, worst -
   hold_eco2_before: tile             0 endpoints below 10.0 ps of hold at FF, worst -
   hold_eco2_before: hold WNS -0.3 ps at FF, setup WNS 16.3 ps at SS
   hold_eco2: 62 cells added, 0 resized
   hold_eco2: 120 nets to route again
   hold_eco2: 0 violations after detailed routing

The detailed route of 120 nets had 144 markers after its first iteration
and 0 after its fourth. Sign-off's ``slack`` and ``electrical`` on the
final database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 207 s
   PASS  slack        30 of 30 items passed, 207 s
   figures: period_ns=0.94118 setup_slack_ns=0.016119 hold_slack_ns=0.009081
   pass hold/func/FF | 0.010709 ns, request_wdata[14]_reg/QN to u_cfg_fanout.issue_wdata[14]_reg/D
   pass hold/shift/FF | 0.009081 ns, scan_en to u_cfg_fanout.issue_write_reg/SE
   pass setup/func/SS | 0.016119 ns, scan_in[8] to u_tile0/scan_in[8]

Hold at FF rose from -0.32 to +9.1 ps (mode shift; +10.7 ps in mode func),
setup at SS from +15.9 to +16.1 ps, with 62 more cells. Only these two of
sign-off's checks ran on this database; the whole run ``signoff_fb7340b``
runs the second pass at its pinned 12 threads and every check after it.
