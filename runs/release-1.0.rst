release-1.0: the release build from an empty folder
===================================================

A fresh clone at commit 3307935, with ``build`` linked to an empty folder,
running ``make -j4 signoff SIGNOFF="signoff run --record"`` from 21:11 UTC on
2026-12-23 (8 threads for each flow stage, 4 cores for each sign-off run).
The build was stopped once, in the top's third ECO round, with the end of a
working session. It was resumed at 02:20 UTC on 2026-12-24 in the same
clone, moved on to commit 9606fff (and to 020302e at 03:20), with the same
command and the same build folder: each stage reruns when the hash of its
inputs changes, so the build went on at the round that had been stopped and
kept every stage before it. The commits after 3307935 change the
Makefile's ``release`` and ``handoff`` targets, scripts, tests, records and
docs; none of them changes a file that a stage of the flow reads. The
release runs (``make release``) ran at commit 020302e.

Stage times
-----------

Read from the dates of the stage logs and from the step lines of ``make
signoff``.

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
     - 410 cells added or resized, 768 nets routed again; ``.ci/run`` ran beside it for 13 minutes
   * - Top, ECO round 2
     - 01:33 to 02:09, 36 min
     - 417 cells, 835 nets
   * - Top, ECO round 3 (begun again after the stop)
     - 02:20 to 03:04, 44 min
     - 33 cells, 58 nets
   * - Top, ECO round 4
     - 03:04 to 03:43, 39 min
     - 9 cells, 12 nets
   * - Top, ECO round 5
     - 03:43 to 04:27, 44 min
     - 9 cells, 18 nets
   * - Top, ECO round 6
     - 04:27 to 05:12, 45 min
     - 304 cells, 613 nets
   * - Top, ECO round 7 (hold repair against flat timing)
     - 05:12 to 06:03, 51 min
     - 9 cells, 18 nets
   * - Top, final stage, GDS, picture and views
     - 06:03 to 06:10, 7 min
     -
   * - ECO top (abstract swap, hold repair against flat timing, incremental route, final, views)
     - 06:11 to 07:08, 57 min
     - 268 cells added or resized, 338 nets routed again, beside the top's sign-off
   * - Hand-off folder (``make handoff``, build/handoff)
     - done at 07:11
     - the eight self-contained SDCs written and read back, 02:20 to 07:09

The router ended every ECO round, and the ECO top, at 0 violations. At the
start of each of the top's rounds the worst setup slack at SS read +3.2,
+26.2, +16.3, +9.0, +9.1, +9.1 and +9.2 ps, the same figures as the rounds
of run quinag_encap-r11 (record runs/quinag_encap/quinag_encap-r11.rst);
the ECO top added 268 cells for 34 registers, as run quinag_encap_eco-r3 did.
The top's picture (build/quinag_encap/final.png) is byte for byte the one
committed for run quinag_encap-r11. The partition's picture is committed as
runs/encap_pipe/release-1.0-final.png.

Sign-off and own checks
-----------------------

Each ran as a step of ``make signoff`` (log in build/signoff-steps), except
the release bars: ``signoff run --release`` by hand for the partition and the
ECO partition, with the command of ``make release``, and ``make release
RELEASE_RUNS=...`` for the two tops. ``make signoff`` ended at 08:11 UTC
on 2026-12-24 with ``every sign-off step passed``. The steps that ran before the stop
(``signoff-partition``, ``eco-signoff``, ``fourstate``) ran again after it,
since the steps are not files.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Run
     - Verdict
     - Figures
   * - ``signoff-partition`` (``signoff run signoff/encap_pipe.toml --record -j 4``), 22:26 to 22:57; again 02:20 to 02:51
     - SIGNOFF PASS, 28 passed, both times; N/A frozen, antenna, rebuilt, levels, faults, record
     - setup +83.5 ps (SS), hold +11.7 ps (FF), cell area 3,846.1 um2, 24.874 mW, 26,141 synthesized cells
   * - ``eco-signoff`` (patched tree, ``-D eco=build/eco --record -j 4``), 23:05 to 23:41; again 02:22 to 02:59
     - SIGNOFF PASS, 28 passed, both times; N/A lock, antenna, rebuilt, levels, faults, record. The lock, compared from the checkout first: PARTIAL, 1 passed
     - setup +140.1 ps, hold +11.2 ps, cell area 3,900.7 um2 (1.0142 times the baseline), 24.928 mW
   * - ``signoff-top`` (``signoff run signoff/quinag_encap.toml --record -j 4``), 06:10 to 07:13
     - SIGNOFF PASS, 29 passed; N/A frozen, antenna, rebuilt, faults, record
     - setup +9.05 ps (SS), hold +9.82 ps (FF), cell area 2,986.8 um2, 117.46 mW, 11,275 synthesized cells, 25,362 timed endpoints
   * - ``eco-top-signoff`` (patched tree, ``--record -j 4``), 07:08 to 08:11
     - SIGNOFF PASS, 29 passed (frozen 5 of 5, levels passed); N/A lock, antenna, rebuilt, faults, record. The lock, compared from the checkout first: PARTIAL, 1 passed
     - setup +9.17 ps (SS), hold +9.82 ps (FF), cell area 3,006.3 um2, 117.69 mW
   * - ``flat-timing`` (``make flat-timing``), 06:12 to 06:21
     - FLAT TIMING PASS at all four sites, both modes, SS and FF
     - func: setup +9.1 ps at SS, +235.1 ps at FF; hold +19.6 ps at SS, +4.0 ps at FF. shift: hold +33.5 ps at SS, +9.8 ps at FF
   * - ``flat-timing-eco``, 07:09 to 07:13
     - FLAT TIMING PASS at all four sites, both modes, SS and FF
     - func: setup +9.2 ps at SS, +234.9 ps at FF; hold +19.2 ps at SS, +4.1 ps at FF. shift: hold +33.6 ps at SS, +9.8 ps at FF
   * - ``clock-groups``, 06:19 to 06:20
     - CLOCK GROUPS PASS
     - all 38 group means within 13.0 ps of the sites at SS and 17.3 ps at FF (limit 20 ps)
   * - ``scan-shift``, 06:12 to 06:19
     - SCAN SHIFT PASS
     - 256 bits flushed through each chain: the partition's 4 chains alone (546 and 547 flops), and the top's 24 chains, 16 of them through the four sites
   * - ``floorplan-checks``, 06:12 to 06:13
     - FLOORPLAN CHECK PASS
     - 4,113 of 4,113 top flops on a chain, 0 failed
   * - ``fourstate``, 21:15 to 21:16; again at 02:20 on the built simulation
     - passed
     -
   * - ``signoff run signoff/encap_pipe.toml --release -j 4``, 23:33 to 00:03
     - SIGNOFF PASS, 29 passed (record passed: runs/signoff.csv equals the run); N/A frozen, antenna, rebuilt, levels, faults
     - as above
   * - the same for ``signoff/encap_pipe_eco.toml`` from the patched tree, ``-D eco=build/eco``, 23:49 to 00:29
     - SIGNOFF PASS, 29 passed; N/A lock (the tree has no lock beside it), antenna, rebuilt, levels, faults
     - as above
   * - ``make release RELEASE_RUNS=quinag_encap``, 07:14 to 08:11
     - SIGNOFF PASS, 30 passed (levels and record passed); N/A frozen, antenna, rebuilt, faults
     - as above
   * - ``make release RELEASE_RUNS=quinag_encap_eco -o eco-tree``, 07:14 to 08:17, beside ``eco-top-signoff`` in the tree that the step had laid
     - SIGNOFF PASS, 30 passed (frozen 5 of 5, levels and record passed); N/A lock (the tree has no lock beside it), antenna, rebuilt, faults
     - as above

The figures that ``--record`` wrote equal the committed rows of
runs/signoff.csv for encap_pipe (18 rows), encap_pipe_eco (19 rows) and
quinag_encap (19 rows): the record left the release checkout's
runs/signoff.csv unchanged, so the rows of runs encap_pipe-r8,
encap_pipe_eco-r1 and quinag_encap-r11 stand for the release build too.
The ECO top's 19 rows, which its sign-off step wrote into the patched tree
and copied to build/eco/quinag_encap-signoff/signoff.csv, equal those of
run quinag_encap_eco-r4 (``diff`` found no difference).

The hand-off SDCs were each read back at SS, TT and FF against the project's
SDC, with equal worst slacks, for both levels, both modes, baseline and ECO
(build/handoff-sdc/*/\*.log). The top's func SDC refers ``core_clk`` and
``axi_clk`` to the registers that its ``at_mean_arrival`` had chosen; its
worst slacks read +9.050 ps setup at SS and +9.928 ps hold at FF.

The partition's route stage was also run by hand at 6 threads on the
release build's global-route database, beside the build. Its marker counts
after each of the six router passes equalled those at 8 threads (23,369,
5,055, 4,528, 207, 13, 0). The run stopped at its end on a missing report
folder, so its database was not written and was not compared.
