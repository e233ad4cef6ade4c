release-1.0: the release build from an empty folder
===================================================

A fresh clone at commit 3307935, with ``build`` linked to an empty folder,
running ``make -j4 signoff SIGNOFF="signoff run --record"`` from 21:11 UTC on
2026-12-23 (8 threads for each flow stage, 4 cores for each sign-off run).
Commits after 3307935 change the Makefile's ``release`` and ``handoff``
targets, scripts and docs; none of them changes a file that a stage of the
flow reads. The build continues; this record says where it stood at
landing.

Stage times
-----------

Read from the dates of the stage logs.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Stage
     - Time
     - Note
   * - Partition, synthesis to views
     - 21:06 to 22:26, 80 min
     - the route stage 41 min, beside ``.ci/run`` and a router trial
   * - ECO partition (patched synthesis at 21:11, 3 threads)
     - 22:26 to 23:04, 38 min
     - ECO stage, final stage and views
   * - Top, synthesis to global routing
     - 22:26 to 22:56, 30 min
     -
   * - Top, route stage (twenty router passes)
     - 22:56 to 00:21, 85 min
     - 8,000 markers to 7, as in run quinag_encap-r10
   * - Top, ECO round 1
     - 00:21 to 01:33, 72 min
     - 410 cells added or resized, 768 nets routed again, router ended at 0 markers; ``.ci/run`` ran beside it for 13 minutes
   * - Top, ECO round 2
     - 01:33 to 02:09, 36 min
     - 417 cells added or resized, 835 nets routed again, router ended at 0 markers
   * - Top, ECO rounds 3 to 7
     - from 02:09
     - under way at landing

Sign-off of the partition level
-------------------------------

Each ran inside ``make signoff`` (log in build/signoff-steps) or, for the
release bars, by hand with the command of ``make release``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Run
     - Verdict
     - Figures
   * - ``signoff-partition`` (``signoff run signoff/encap_pipe.toml --record -j 4``), 22:26 to 22:57
     - SIGNOFF PASS, 28 passed; N/A frozen, antenna, rebuilt, levels, faults, record
     - setup +83.5 ps (SS), hold +11.7 ps (FF), cell area 3,846.1 um2, 24.874 mW, 26,141 synthesized cells
   * - ``eco-signoff`` (patched tree, ``-D eco=build/eco --record -j 4``), 23:05 to 23:41
     - SIGNOFF PASS, 28 passed; N/A lock, antenna, rebuilt, levels, faults, record. The lock, compared from the checkout first: PARTIAL, 1 passed
     - setup +140.1 ps, hold +11.2 ps, cell area 3,900.7 um2 (1.0142 times the baseline), 24.928 mW
   * - ``signoff run signoff/encap_pipe.toml --release -j 4``, 23:33 to 00:03
     - SIGNOFF PASS, 29 passed (record passed: runs/signoff.csv equals the run); N/A frozen, antenna, rebuilt, levels, faults
     - as above
   * - the same for ``signoff/encap_pipe_eco.toml`` from the patched tree, ``-D eco=build/eco``, 23:49 to 00:29
     - SIGNOFF PASS, 29 passed; N/A lock (the tree has no lock beside it), antenna, rebuilt, levels, faults
     - as above

The figures that ``--record`` wrote equal the committed rows of
runs/signoff.csv for encap_pipe (18 rows) and encap_pipe_eco (19 rows):
``diff`` of the rows found no difference, so the rows from runs encap_pipe-r8
and encap_pipe_eco-r1 stand for the release build too.

The partition's route stage was also run by hand at 6 threads on the
release build's global-route database, beside the build. Its marker counts
after each of the six router passes equalled those at 8 threads (23,369,
5,055, 4,528, 207, 13, 0). The run stopped at its end on a missing report
folder, so its database was not written and was not compared.

Not yet run
-----------

The top's ECO rounds, final stage and views, the ECO top, the hand-off, the
top's and the ECO top's sign-off, ``make flat-timing``, ``make
flat-timing-eco``, ``make clock-groups``, ``make scan-shift`` and ``make
floorplan-checks``, and the release bars at the top. ``make fourstate``
passed at 21:16.
