Whole run of make signoff from commit cb67950, stopped
======================================================

Run ``signoff_cb67950``: ``make signoff`` (``scripts/signoff_run.sh``) in
a clean clone of commit cb67950, with ``build/`` a link to an empty folder
under ``/var/cache``, started at 20:18:03 UTC, at the thread counts that
the make files pin. Until 21:40 the development run ``top_hold_eco``
(its top's detailed routes, sign-off checks and flat timing) shared the
machine, and from 21:40 that run's whole sign-off of the top at low
priority, so the step times below are longer than on an idle machine
(``signoff_fdfbaa3``: tile-grt 396 s, top-grt 565 s, tile-layout
3,276 s).

Steps, from ``build/signoff_run/steps.txt``, as they stood at 23:05 UTC:

.. code-block:: text

   signoff_run: commit cb67950, started 2026-12-22 20:18:03 UTC
   signoff_run: top-synth passed, 14 s (from 0 s)
   signoff_run: tile-grt passed, 1124 s (from 0 s)
   signoff_run: top-grt passed, 1482 s (from 1124 s)
   signoff_run: tile-layout passed, 6785 s (from 1124 s)

Then ``signoff-tile`` and ``top-layout`` were running: the tile's
sign-off had reported 21 PASS, no FAIL and four N/A (``frozen``,
``lock``, ``antenna``, ``macros``) with ``drc`` and the rest still to
come, and the top was in its detailed route after its re-timing:

.. code-block:: text

   retime slow: setup WNS 50.4 ps, TNS 0.0 ps, hold WNS 48.3 ps, TNS 0.0 ps
   retime fast: setup WNS 245.9 ps, TNS 0.0 ps, hold WNS 18.8 ps, TNS 0.0 ps
   retime: 18106 buffers, 6977 of them hold buffers
   retime: cells 23112, LVT 6139, RVT 16571, SLVT 402 (1.7%, limit 32%)

These are the figures of ``top_hold_eco``'s re-timing to the tenth of a
picosecond, on this run's own tile views rather than the committed ones.
The run was stopped with the session before the top's hold ECO, flat
timing, the project checks and the top's sign-off, so it is not the whole
run that signs off both levels, and it wrote no figures to
``runs/signoff.csv``.
