release-1.1: the release build from an empty folder
===================================================

A fresh clone at commit fd70a9f, with ``build`` linked to an empty folder
under /var/cache, running ``make -j4 signoff`` from 15:44 UTC on 2026-12-25
in one working session, on a machine of 15 cores and 48 GiB (with 16 GiB of
swap) that had no earlier build. ``make signoff`` runs each level's sign-off
with the release bars (``signoff run --release``), so each level has one
sign-off run, which serves as its release run as well; the records of
runs/signoff.csv had been written by the ``--record`` runs of the
incremental layouts (encap_pipe-r10, encap_pipe_eco-r2, quinag_encap-r14
and quinag_encap_eco-r5), and each release run's ``record`` check compares
the build with them. The partition's flow stages ran on 8 threads, the
top's route stage and ECO rounds on 12 and its other stages on 8; each
sign-off run on 4 cores, the ECO top's (the last) on 12. Nothing else ran
on the machine beside the build, except ``.ci/run`` in another clone from
15:46 to 16:16 (one job; it passed, 99 tests).

Stage times
-----------

Read from the birth and last-change dates of each stage's log
(scripts/stage_times.py, whose full tables for this build are in
runs/release-1.1-stage-times.rst) and of each sign-off step's log in
build/signoff-steps. Times of day are UTC.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Stage
     - Time
     - Note
   * - Partition, synthesis to the tree stage and global route
     - 15:44 to 15:56, 12 min
     - 
   * - Partition, route stage
     - 15:56 to 16:40, 45 min
     - 8 threads, beside ``.ci/run`` until 16:16
   * - Partition, ECO stage (hold on the extracted wires)
     - 16:40 to 17:00, 20 min
     - 11 endpoints, 12 hold cells, as in run encap_pipe-r10
   * - Partition, final stage, GDS and views
     - 17:00 to 17:04, 4 min
     - one session a corner
   * - ECO partition (patched synthesis at 15:44; routes, ECO stage, final, views)
     - 17:04 to 17:43, 39 min
     - beside the top
   * - Top, synthesis to global route
     - 17:04 to 17:39, 35 min
     - placement 18, tree stage 9, global route with its setup repair 8
   * - Top, route stage
     - 17:39 to 18:38, 59 min
     - 12 threads; 12 router markers after 21 passes
   * - Top, ECO round 1, first session
     - 18:38 to 19:02, 24 min
     - stopped on ``u_pipe3/wr_data[248]`` (DRT-1231), listed 11 nets
   * - Top, ECO round 1, second session
     - 19:03 to 20:08, 65 min
     - 232 cells, 0 markers after 35 passes
   * - Top, ECO round 2
     - 20:08 to 20:35, 27 min
     - 265 cells (263 hold buffers), 0 markers after 7 passes
   * - Top, final stage, GDS and views
     - 20:35 to 20:41, 6 min
     - 
   * - ECO top (abstract swap, hold repair against flat timing, route, final, views)
     - 20:41 to 21:23, 42 min
     - 51 hold buffers, beside the top's sign-off
   * - Top sign-off (``signoff run --release``, 4 cores)
     - 20:41 to 21:37, 56 min
     - beside the ECO top and its sign-off
   * - ECO top sign-off (``signoff run --release``, 12 cores)
     - 21:23 to 21:45, 22 min
     - the last step

The serial chain is the partition (80 minutes), the top to its views (217),
the ECO top (42) and the ECO top's sign-off (22): the build
took 6 hours 2 minutes of wall time from an empty folder, against the goal of 6.5
hours and release 1.0's 11 hours. The stages that shrank against release
1.0 are the top's ECO rounds (two rounds, 116 minutes with the stop,
against seven rounds and 331 minutes), the top's route stage (59 against
85 minutes, on 12 threads) and the top's sign-off (56 against 63 minutes,
beside the ECO top); one sign-off run a level, with the release bars,
serves both ``make signoff`` and the release, where release 1.0 ran the
sign-off again for another hour. The first ECO round's router stop on a
partition pin costs 24 minutes, the same in every build from these inputs,
and the partition's route (45 minutes on 8 threads) and the top's (59 on
12) are the next stages to shrink.

Layouts
-------

The partition reproduces run encap_pipe-r10: the ECO stage found the same
11 hold endpoints on the extracted wires, and its sign-off figures (cell
area 3,667.4 um2, setup +70.63 ps, hold +5.764 ps, 24.745 mW, 26,141
synthesized cells, 11,594 timed endpoints) equal r10's rows of
runs/signoff.csv, which the ``record`` check compared. The ECO partition
reproduces run encap_pipe_eco-r2 in the same way (3,722.1 um2, 1.0149 times
the baseline, setup +83.53 ps, hold +10.341 ps, 24.798 mW).

The top's stages read as run quinag_encap-r14 did at each step: global
route +2.5 ps setup at SS and -15.4 ps hold at FF after its repair; the
extracted route +14.6 ps setup at SS, -54.9 ps hold at SS and -36.8 ps at
FF. The route stage ended at 12 router markers after 20 passes (57 minutes
of router time). The first ECO round's first session stopped on
``u_pipe3/wr_data[248]`` (DRT-1231) and listed the 11 nets
``pipe3_wr_data[243]`` to ``[253]``, as in r14; the second session routed
the round to 0 markers after 35 passes (1,648, 282, 209, 68, 53, then 52 to
1). Before round 2, on round 1's extracted wires: setup +36.3 ps at SS, hold
+25.1 ps at SS and +1.6 ps at FF. Round 2 added 263 hold and 2 slew
buffers (265 cells, as in r14) and routed to 0 markers after 7 passes (374,
82, 72, 17, 9, 9, 0).

Sign-off and own checks
-----------------------

Each ran as a step of ``make signoff`` (logs in build/signoff-steps).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Step
     - Verdict
     - Figures
   * - ``signoff-partition`` (``signoff run --release signoff/encap_pipe.toml -j 4``), 17:06 to 17:40
     - SIGNOFF PASS, 29 passed (record passed); N/A frozen, antenna, rebuilt, levels, faults
     - setup +70.6 ps (SS), hold +5.8 ps (FF), cell area 3,667.4 um2, 24.745 mW, 26,141 synthesized cells, 11,594 timed endpoints
   * - ``eco-signoff`` (patched tree, ``--release -D eco=build/eco -j 4``), 17:43 to 18:24
     - SIGNOFF PASS, 29 passed; N/A lock (the patched tree has no lock beside it), antenna, rebuilt, levels, faults. The lock, compared from the checkout first: PARTIAL, 1 passed
     - setup +83.5 ps, hold +10.3 ps, cell area 3,722.1 um2 (1.0149 times the baseline), 24.798 mW
   * - ``signoff-top`` (``signoff run --release signoff/quinag_encap.toml -j 4``), 20:41 to 21:37
     - SIGNOFF PASS, 30 passed (levels and record passed); N/A frozen, antenna, rebuilt, faults
     - setup +36.3 ps (SS), hold +9.2 ps (FF), cell area 2,802.3 um2, 116.58 mW, 11,275 synthesized cells, 25,360 timed endpoints
   * - ``eco-top-signoff`` (patched tree, ``--release -j 12``), 21:23 to 21:45, 22 min
     - SIGNOFF PASS, 30 passed
     - setup +36.2 ps at SS, hold +10.1 ps at FF, 116.79 mW; frozen 5 of 5
   * - ``flat-timing``, 20:42 to 20:49
     - FLAT TIMING PASS at all four sites, both modes, SS and FF
     - func: setup +36.3 ps at SS, +187.4 ps at FF; hold +24.7 ps at SS, +5.8 ps at FF. shift: hold +30.8 ps at SS, +11.0 ps at FF
   * - ``flat-timing-eco``, 21:24 to 21:32
     - FLAT TIMING PASS at all four sites, both modes, SS and FF
     - func: setup +36.2 ps at SS, +187.4 ps at FF; hold +24.7 ps at SS, +10.3 ps at FF. shift: hold +30.7 ps at SS, +11.0 ps at FF
   * - ``clock-groups``, 20:48 to 20:49
     - CLOCK GROUPS PASS
     - all 38 group means within 13.3 ps of the sites at SS (``south_u_pipe1_plain``) and 13.9 ps at FF (``north_u_pipe2_plain``); ``west_plain`` -3.2 ps at SS, +9.6 ps at FF; partition clock pins at 456.3 to 465.8 ps at SS
   * - ``scan-shift``, 20:42 to 20:48
     - SCAN SHIFT PASS
     - 256 bits flushed through each chain: the partition's 4 chains alone (547, 547, 547 and 546 flops) and the top's chains through the four sites
   * - ``floorplan-checks``, 20:42
     - FLOORPLAN CHECK PASS
     -
   * - ``fourstate``, 15:44
     - passed
     - control outputs judged for 1,698 cycles, 0 unknown bits
   * - ``view-hold``, 20:49 to 20:56
     - VIEW HOLD FAIL, as listed in signoff/pending (``project:view-hold``)
     - 3,600 hold paths compared at each corner; at FF the views read ``scan_out[9]`` 5.26 ps worse than flat timing, ``scan_out[5]`` 3.26 ps and ``hdr0_tag[1]`` 2.45 ps (at most 2 ps allowed); at SS up to 1.25 ps better (``hdr2_data[247]``)
   * - ``view-hold-eco``, 21:24 to 21:31
     - VIEW HOLD FAIL, as listed in signoff/pending
     - at SS up to 1.38 ps better (``hdr2_mask[32]``); ``scan_out[9]`` 2.10 ps worse at SS
   * - ``subsystem-goals``, 21:45
     - SUBSYSTEM GOALS PASS
     - baseline: 4,449 hold cells (682 a partition, 1,721 in the top; 0.246 of release 1.0's 18,090, goal at most 9,045), 17,471.75 um2 (0.951, goal at most 17,820.06); ECO: 4,516 (686 and 1,772; 0.246 of 18,362, goal at most 9,181), 17,696.13 um2 (0.951, goal at most 18,050.83); power 24.75 and 116.58 mW (release 1.0: 24.87 and 117.46), ECO 24.80 and 116.79 mW (24.93 and 117.69)

``make signoff`` ended with ``failed: view-hold view-hold-eco`` at 21:45:49 UTC (make exit status 2): every other step passed.

Every figure that ``signoff`` reports for the partition, the ECO partition
and the top equals the incremental run's row in runs/signoff.csv (runs
encap_pipe-r10, encap_pipe_eco-r2 and quinag_encap-r14) to the six
significant digits that the file keeps (each run's report.json read against
the file), and the ``record`` check of each release run passed. The top's
router took other paths than run r14's in places (its route stage ended at
12 markers where r14's record gives 28; round 1's second session read
1,648 markers after its first pass against 1,600), and the timing figures
came out the same at every stage. The top's picture (build/quinag_encap/final.png) is byte for byte the
one committed for run quinag_encap-r14; the partition's is committed as
runs/encap_pipe/release-1.1-final.png.
