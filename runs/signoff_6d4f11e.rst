Whole run of make signoff from commit 6d4f11e
=============================================

Run ``signoff_6d4f11e``: ``make signoff`` (``scripts/signoff_run.sh``) in a
clean clone of commit 6d4f11e, with ``build/`` a link to an empty folder
under ``/var/cache`` and an empty HOME, started at 05:21:28 UTC on
2026-12-24, at the thread counts that the make files pin. For its first
hour a sign-off of run C (``link_mask_eco``, ``-j 4``, its own build) and
then ``.ci/run`` (13 minutes, ``nice``) shared the machine with it. Step
lines come from ``build/signoff_run/steps.txt``, figures from the step logs
and from ``build/signoff/NAME/report.json``.

Steps
-----

.. code-block:: text

   signoff_run: commit 6d4f11e, started 2026-12-24 05:21:28 UTC
   signoff_run: top-synth passed, 9 s (from 0 s)
   signoff_run: tile-grt passed, 515 s (from 0 s)
   signoff_run: top-grt passed, 1041 s (from 515 s)
   signoff_run: tile-layout passed, 4308 s (from 515 s)
   signoff_run: signoff-tile passed, 1175 s (from 4823 s)
   signoff_run: top-layout passed, 3933 s (from 4823 s)
   signoff_run: own-checks passed, 55 s (from 8756 s)
   signoff_run: handoff passed, 98 s (from 8756 s)
   signoff_run: ir-tiles passed, 337 s (from 8756 s)
   signoff_run: flat-timing passed, 382 s (from 8756 s)
   signoff_run: scan-sim passed, 473 s (from 8756 s)
   signoff_run: signoff-top passed, 1504 s (from 9229 s)
   signoff_run: link-mask-layout passed, 3476 s (from 8756 s)
   signoff_run: link-mask-own-checks passed, 34 s (from 12232 s)
   signoff_run: link-mask-handoff passed, 130 s (from 12232 s)
   signoff_run: link-mask-scan-sim passed, 216 s (from 12232 s)
   signoff_run: link-mask-ir-tiles passed, 296 s (from 12232 s)
   signoff_run: link-mask-flat-timing FAILED, 344 s (from 12528 s)
   signoff_run: signoff-link-mask passed, 1219 s (from 12872 s)
   signoff_run: finished after 14091 s
   signoff_run: failed: link-mask-flat-timing

The whole run took 3 h 55 min (14,091 s). SIGNOFF PASS at all three:

.. code-block:: text

   SIGNOFF PASS grs_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS grs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS grs_top_link_mask: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The ``--record`` of the tile and the top left ``runs/signoff.csv``
unchanged; the ECO's rows changed from run B's to this run's (setup
+10.6 ps, hold +8.0 ps, 2,805.19 um2 of cells). Every project check on
release 1.0's top passed. On the ECO's top every project check passed but
flat timing, which failed by 0.1 ps (below).

After the run, ``signoff run signoff/grs_top_link_mask.toml --release -j 12
--out build/release_link_mask`` on the same build: ``SIGNOFF PASS
grs_top_link_mask: 30 passed; not applicable: lock, antenna, rebuilt,
faults``, ``record`` 20 of 20.

ECO stages
----------

Stage times (s, from the make log): link-mask synthesis 3, proof 8, cone
1, insertion 66, detailed route 1,523, extraction 10, hold 1,105,
extraction 10, repeaters 726, final 13, GDS 14. The insertion, hold and
repeater stages printed the same figures as run C of ``link_mask_eco``
(12 repeaters at the same places; hold stage setup +10.9 ps at SS, hold
+9.8 ps at FF).

``grs_top_link_mask``: cells added 994, removed 0, resized 0, moved 0;
nets rerouted 1,655.

.. list-table:: Worst slack (ps), release 1.0's top against the ECO's, this run
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - setup, func, SS
     - +16.1
     - +10.6
   * - hold, func, SS
     - +46.2
     - +45.0
   * - setup, func, FF
     - +226.2
     - +223.1
   * - hold, func, FF
     - +10.7
     - +10.6
   * - setup, shift, SS
     - +5,695.6
     - +5,642.0
   * - hold, shift, SS
     - +46.2
     - +45.0
   * - setup, shift, FF
     - +6,262.2
     - +6,214.8
   * - hold, shift, FF
     - +9.1
     - +8.0

Project checks on the ECO's top: SLVT 425 of 24,383 cells (1.74%),
channels PASS, clock insertion 559.0 ps at ``u_tile2`` against 600 ps,
four-state check PASS, scan shift 16 of 16 chains (0 to 15: 3,204, 3,212,
3,199, 3,211, 3,208, 3,203, 3,218, 3,224, 3,204, 3,210, 3,202, 3,209,
3,210, 3,199, 3,213, 3,212), ir-tiles PASS (worst ``u_tile3`` VDD
17.92 mV), hand-off views written.

Flat timing on the ECO's top: FAIL, 3 of 4 runs. Mode shift at FF, group
top: hold -0.1 ps (TNS -0.3 ps) at two SE pins,
``u_cfg_fanout.issue_write_reg`` and
``u_cfg_fanout.east_return_band_rdata[0]_reg``, from ``scan_en`` through
``hold24160``. In release 1.0's flat timing of this run the same path
holds by +1.3 ps. The capture clock arrives 0.9 ps later (the new flops
on the same leaves) and the data 0.5 ps earlier. Sign-off reads the same
path at +8.0 ps; the hold stage's session read it at +9.7 ps, under its
10 ps margin, but holds the start's nets, so it made no repair there.
The table of the tile's views passed.

One repair was tried after the run, on run C's build of ``link_mask_eco``
and not committed: the repeater stage, with ``scan_en`` freed and launched
as ``repair_shift_hold`` launches it, put one ``BUFx2_ASAP7_75t_R`` in front
of the 8 SE pins of ``net24160`` whose hold at FF read under 15 ps
(``issue_write_reg`` and ``east_return_band_rdata[0]_reg`` at +9.7 ps).
Flat timing in mode shift at FF on that database (``make flat-timing``
with ``FLAT_MODES=shift FLAT_CORNERS=fast``) still failed: with 8 fewer
loads ``hold24160`` drove the branch's other pins 0.9 ps earlier, and
``u_cfg_fanout.west_band_wdata[15]_reg/SE`` missed hold by 0.1 ps. A delay
ahead of the branch's driver, which moves every pin of the branch, is the
next attempt.
