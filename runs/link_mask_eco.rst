Link mask ECO on release 1.0's top
==================================

Run: the stages of release 1.1's ECO (``make link-mask-final``, commit
eee7b5a) on the build of a clean ``make signoff`` of release 1.0's record
commit e671e0f, started at 22:32 UTC with an empty ``build/`` and an empty
HOME. The ECO's start is that run's ``build/grs_top/6_final.odb``. The
stages were started by hand in the order of eee7b5a's
``scripts/signoff_run.sh``, beside the run's own checks and sign-off, so
this is not a whole run of one commit.

Cone copy
---------

The patch's synthesis, with the top's own script and settings, has 5,311
cells against release 1.0's 5,024. The proof against release 1.0's
netlist (``flow/link_mask/compare.tcl``, registers and ports matched by
name, ``equiv_simple`` and ``equiv_induct``) leaves 34 registers
unproven, exactly those whose function the patch changes::

   Found 6865 $equiv cells in equiv:
     Of those cells 6831 are proven and 34 are unproven.
   cone: 34 registers changed, 72 added
   cone: 32 tile pins with a new driver: ['cal_valid']
   cone: 304 logic cells copied, 72 registers added, 66 endpoints rewired

The 34 are ``s_axi_rdata[31:0]``, ``s_axi_bresp[1]`` and ``s_axi_rresp[1]``
(``0x0010`` now reads ``LINK_MASK`` and is no longer SLVERR). The 72 new
registers are ``LINK_MASK`` (32, ``axi_clk``), the core-side copies (32) and
the frame marks (8).

Insertion and placement
-----------------------

::

   insert: 132 start nets feed the new cells through a tap buffer
   insert: 304 logic cells and 72 registers added, 66 pins rewired
   insert: 126 start cells left without loads
   insert: new cells legalized, largest move from the target 7.8 um
   insert: 338 cells added by the repair, 918 in all
   insert: 1204 nets to route, 286 of them start nets
   insert_routed: setup WNS 92.1 ps at SS, hold WNS -18.8 ps at FF
   insert: 1204 of 1204 nets with guides, 24 reach over 20 um beyond their pins

The 126 start cells left without loads are release 1.0's cone of the 34
changed registers. The frozen placement keeps every start cell, so they
stay where they are.

Every new register hangs on the leaf of the nearest start flop of its own
clock and follows that flop in its chain, through a tap buffer. Flops
added per chain, 0 to 15: 5, 5, 0, 4, 1, 4, 11, 16, 5, 3, 3, 2, 3, 0, 6, 4.

Two fixes came from judging the first trials at global route:

- A single frame mark at the band's centre (``west_band_frame_start``) fed
  the copies of tile 0 across 600 um in one cycle, and setup missed by
  29.4 ps at SS on global-route parasitics (trial on the re-timed
  database). The patch now gives each tile a mark of its own next to it,
  in a block of its own, since synthesis merged eight copies of one
  register written in one block.
- With the top's own global-route reserve, 43 of the 1,204 nets were
  routed about 220 um round through the south strip, because the band by
  the slave had no spare capacity (``s_axi_rdata[23]``'s output net at
  83 fF and -622 ps). With half of it, those detours went.
