Re-timing stops on a link mask net over a tile
==============================================

Run ``top_channels``: the first layout of the top with the link mask and
the slave's order mend in the RTL (commit d7a7d3b), on the tile's final
views of the same build. Placement, trees and global routing passed
(global route at SS: setup +43.4 ps, hold +38.0 ps after repair). The
re-timing stage stopped in its first repair:

.. code-block:: text

   retime_before: 16142 buffers, 5102 of them hold buffers
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     29106
   [ERROR GRT-0183] Net net18522: heap underflow during 3D maze routing.
   Error: retime.tcl, 99 GRT-0183

Net ``net18522`` runs from a placement buffer in the band at
(650.95, 78.87) um to the ``AND2x2`` gate of one ``cal_valid`` bit in the
south strip at (707.58, 3.58) um, straight over ``u_tile4``. Ten nets on
the global-routed database joined the band to the south strip, all of them
over a tile: copies of the link mask into their gates, and buffers of the
placement's repair. Release 1.0 had none. Over a tile the kit's layers M1
to M6 are blocked, so a buffer that repair puts on such a net over the
tile has no legal site and no pin that the router can reach, and the
incremental global route stops with ``GRT-0183``.

Fix (commit 0b4df7a): after the placement's repair and legalization,
``flow/top/channels.tcl`` cuts every net between the band and the south
strip and sends it down the nearest channel through a ``BUFx4f`` at each
end of the channel. In the second layout, 14 nets were sent so:

.. code-block:: text

   channels: net18522 from x 650.84 to 1 loads at x 707.59, down the channel at x 627.48 um
   channels: net18521 from x 651.60 to 1 loads at x 743.74, down the channel at x 627.48 um
   channels: 14 nets across the tile row, each down a channel

The re-timing stage then passed, with 6,977 hold buffers and SLVT at 1.9%
of the cells. The longest detour is the net to the gate at x 743.74 um,
about 140 um longer than the straight path; its timing is part of the
sign-off figures of the whole layout.
