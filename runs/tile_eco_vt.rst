Tile slew ECO by threshold-voltage swap
=======================================

Run ``tile_eco_vt``: ``make tile-route TILE_BACK_THREADS=4``, then
``make -j4 tile-final tile-views TILE_BACK_THREADS=4``, on the routed
tile of ``tile_route`` (``5_2_droute.odb``), with the flow of the commit
that adds ``flow/tile/eco.tcl``. The new stages are ``5_3_extract``
(the routed wires extracted in a session of their own, 22 s) and
``5_3_eco`` (the swap, about a minute); fill, the final stage, the GDS and
the three views follow as before.

The flavours of an ASAP7 cell share one footprint and one set of pin
shapes, so the swap needs no new routing. Every load of a net with a pin
over the kit's 320 ps limit goes to the flavour with the least pin
capacitance (RVT for every load here), and the driver then goes to SLVT:

.. code-block:: text

   eco: 285 nets renamed apart from their instances
   eco_before slow: setup WNS 15.4 ps, TNS 0.0 ps, hold WNS 18.8 ps, TNS 0.0 ps
   eco_before fast: setup WNS 325.6 ps, TNS 0.0 ps, hold WNS 1.5 ps, TNS 0.0 ps
   eco: 5 pins over 320.0 ps before the ECO
   eco: u_sorter_merge/net3135 worst slew 323.5 ps, 320.3 ps with 12 loads swapped, 318.4 ps at the end (driver u_sorter_merge/place3135 L to SL)
   eco: 13 cells swapped, 0 pins over the 320.0 ps limit after the ECO
   eco_after slow: setup WNS 15.4 ps, TNS 0.0 ps, hold WNS 18.8 ps, TNS 0.0 ps
   eco_after fast: setup WNS 325.6 ps, TNS 0.0 ps, hold WNS 1.5 ps, TNS 0.0 ps
   eco: cells 45137, LVT 17970, RVT 26036, SLVT 1131 (2.5%, limit 32%)

The views written after it:

.. code-block:: text

   view slow: setup WNS 15.6 ps, TNS 0.0 ps, hold WNS 22.5 ps, TNS 0.0 ps
   view slow: mean clock arrival 155.8 ps
   view fast: setup WNS 325.6 ps, TNS 0.0 ps, hold WNS 2.8 ps, TNS 0.0 ps
   view fast: mean clock arrival 109.8 ps
   view typical: setup WNS 274.2 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
   view typical: mean clock arrival 125.0 ps

Two tries went before it:

- The first extraction left the nets that share a name with an instance
  (the ``scan_en`` tree's branches) as they were, and the SPEF reader took
  their nodes for pins of those instances (1,000 STA-1652 warnings, then
  silence). The extraction and the ECO now rename them first, as the
  final stage does.
- With the threshold at 312 ps (97.5% of the limit) the ECO also swapped
  69 scan flops on ``scan_en_leaf_12_4_net`` (316.0 ps, under the limit)
  to RVT, and setup at SS fell from 15.4 to 8.9 ps. The ECO reads the same
  extraction as sign-off (323.5 ps on the worst pin in both), so the
  threshold is now the limit itself.

The ECO reads the SDC before the SPEF, so the port budgets' reference
registers are picked without wire parasitics. The swap's choices rest on
slew and on the hold slack between registers, which that does not move.
