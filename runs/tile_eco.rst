Tile slew ECO and fill
======================

The first routed tile (run ``tile_route``) had five load pins of one
placement buffer in the sorter, ``u_sorter_merge/place3135`` (a
``BUFx10_ASAP7_75t_L`` with 37 loads), over the kit's 0.32 ns slew limit at
FF, the worst at 0.3235 ns, and two n-well pieces in the track-bus rows
that reached no tap.

Wells
-----

The track-bus rows carry placement keep-outs between their registers, and
the filler placer leaves a keep-out empty. The gaps split the n-well, and
two pieces between gaps held no tap. The fill stage (``flow/tile/fill.tcl``)
now removes the keep-outs before it places the fillers, on the same routed
database:

.. code-block:: text

   fill: 495 placement keep-outs removed
   5_route: 6 s

Slew ECO, stopped
-----------------

A scripted ECO was tried on the routed database (``5_2_droute.odb``), at
commit 9346723. It extracted the wires in a session of its own, took every
load over 310 ps (97% of the limit), and cloned the driver of each such
net at the centre of its slow loads:

.. code-block:: text

   eco: 12 load pins over 310 ps before the ECO
   eco: u_sorter_merge/eco_slew_0 drives 26 of the 37 loads of u_sorter_merge/net3135 from (109.68, 15.66) um
   eco: u_sorter_merge/eco_slew_1 drives 24 of the 41 loads of u_sorter_merge/net2798 from (122.28, 69.05) um

``global_route -end_incremental`` and ``detailed_route`` then routed the
whole tile again from its guides, not only the changed nets. At 4 threads
on a loaded machine the first iteration took 51 minutes and ended with 837
violations, and the second had reached 20% after 15 minutes. The tile's
first route needed eight iterations and 3 hours 16 minutes at 12 threads,
so the ECO was stopped, and the ECO stage was taken out of the flow.

A swap of both drivers to SLVT, tried in OpenSTA on the final layout and
its SPEF, moved the worst pin from 323.5 to 321.6 ps only, because the
wire's resistance sets most of the slew. The five pins stay in
``signoff/pending``.
