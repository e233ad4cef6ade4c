quinag_encap-r14: setup repaired at global route, fed taps, 12-thread route and ECO rounds
==========================================================================================

Run r14 is run r13's flow with the fixes of design review E8 to E10, on the
same partition (run encap_pipe-r10 and its views) and on r13's placement,
which none of them changes:

- commit e45845e: a tap more than one trunk stage (62 um) from its feed gets
  a line of trunk buffers of its own (E9); the top's global-route stage
  repairs setup (E8); the ECO rounds repair setup to 25 ps (E8); a slew
  driver over the limit is split by its loads; the route stage and the ECO
  rounds run on 12 threads, hashed into their stamps;
- commit 9532411: new cells of an ECO round keep 3 um from every partition
  and macro (E10);
- commit fbecf4f: a router stop on a partition pin removes only the nets of
  that partition's pins within 2 um a try (E10).

The tree stage and the first global route ran at commit e45845e without the
setup repair (10 minutes), the global route again with it (5 minutes), and
the route stage on 12 threads (54 minutes, 04:03 to 04:57, 28 router markers
after its 20 passes; r13: 71 minutes on 8 threads, 18 markers). The router's
first pass took 11.5 minutes on 12 threads against 13.8 on 8 in r13: more
threads gained a sixth on that stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - Tree stage: setup at SS, hold at FF
     - -6.7 ps, +10.0 ps
     - +0.4 ps, +10.0 ps
   * - Global route before its repair: setup at SS
     - no setup repair at this stage: -70.3 ps
     - -122.0 ps (``site_sel[2]`` to ``pipe2_wr_data[149]``), TNS -7,160 ps
   * - Global route after its repair: setup at SS, hold at FF
     - -70.3 ps, -14.5 ps
     - +2.5 ps, -15.4 ps (16 cells resized, 6 buffers inserted)
   * - Extracted route: setup at SS, hold at SS and FF
     - -18.7 ps, -41.8 ps, -15.6 ps
     - +14.6 ps, -54.9 ps, -36.8 ps
   * - ``west_plain`` on the extracted route, against the sites at SS/FF
     - -53.8/-12.5 ps with 5 pads (81.8 ps of spread without pads)
     - -72.1/-28.9 ps with 3 pads (67.5 ps of spread without pads)
   * - First ECO round's balance: worst expected group error
     - 17.6 ps (``west_plain``)
     - 13.8 ps (``north2_plain``); ``west_plain`` 11.1 ps with 4 more pads

The first ECO round added 116 hold buffers, 39 slew buffers and 11 split
buffers (28 loads over 0.30 ns at SS, among them the partition inputs that
r13's sign-off found at 0.340 ns), and pads at 15 taps and 3 site pins: 232
cells, 417 nets routed again. Its setup repair found one endpoint under
25 ps (+19.9 ps, mended by one swap).

The first try of that round's route (05:45 at commit 9532411) stopped in its
second pass on a partition pin without access point (DRT-1231,
``u_pipe3/wr_data[248]``), a pin whose net the round had not changed; no new
cell stood within 3 um of it. The retry of that time removed the wires of
all 888 nets of ``u_pipe3``, and the router held at 464 to 477 markers for
13 passes (1,579 and 2,142 after the first passes of the two tries). That
round was stopped. One started a few minutes earlier, before the new cells
were kept clear of the partitions, had stopped on the same pin.

The round was started again at 06:50 with the retry of commit fbecf4f. It
stopped on the same pin after 1,643 markers in its first pass, removed the
wires of the 11 nets of ``u_pipe3``'s pins within 2 um (``pipe3_wr_data[243]``
to ``[253]``), and routed again: 2,094, 728, 655, 514, 490 markers in its
first five passes, then 459 to 489 for 26 more, 459 in the last 15 (08:21,
2.5 minutes a pass by then). r13's first round had 309 markers after two
passes and none after 34. So the hold at about 460 markers does not come
from the removed partition nets. The router writes its marker report only
at the end of its 64 passes, which would have come after this session, so
the round was stopped, and the round was run again up to its router's
third pass with the 11 nets removed ahead of it, to read where the markers
lie (below).

At that point no ECO round had finished. The rounds were run again with
the retry of the next section.

Probe (08:44 to 09:09, not a flow stage): the first round's script up to
its route, with the wires of the same 11 nets removed before the router's
first pass instead of after a stop, and the router cut to 4 passes. The
router did not stop on the pin, and read 1,648, 282, 209 and 68 markers
(r13's first round: 2,064, 309, 268 and 110). So the hold at about 460
markers comes from the retry, which routes again on the database that the
stopped try left, and not from the round's cells. The next flow change is
a retry that starts again from the round's database as it was before the
route. The probe wrote no database that the flow reads.

ECO rounds with a new session after a stop on a partition pin
-------------------------------------------------------------

Commit bb23ca5 (design review E10): a router stop on a partition or macro
pin lists the nets of that block's pins within 2 um a try, ends the session
with status 3, and the stage's rule starts it again; the new session runs
the round from the route stage's database and removes the listed nets'
wires just ahead of its first route. A cell's stop keeps the in-session
retry. With the new script, the partition's ECO stage on run encap_pipe-r10
(whose router stops on a cell's pin and retries in the session) and the ECO
partition's on run encap_pipe_eco-r2 wrote their databases byte for byte
again.

The rounds ran at commit bb23ca5, 12 threads each (times of day UTC):

.. list-table::
   :header-rows: 1

   * - Round
     - Time
     - Cells
     - Nets routed again
     - Router markers by pass
   * - 1, first session
     - 09:41 to 09:58
     - 232 (116 hold, 39 slew, 11 split buffers; pads at 15 taps and 3 site pins)
     - 417
     - stopped on ``u_pipe3/wr_data[248]`` (DRT-1231) and listed ``pipe3_wr_data[243]`` to ``[253]``
   * - 1, second session
     - 09:58 to 11:19 (route 71.6 minutes)
     - the same 232
     - 417, and the 11 listed nets
     - 1,600, 271, 207, 67, 53, then 16 to 5 over 25 passes, 0 after 35 passes
   * - 2 (hold also against flat timing)
     - 11:19 to 11:51 (route 30.5 minutes)
     - 265 (263 hold, 2 slew buffers)
     - 530
     - 368, 82, 72, 17, 9, 9, 0 (7 passes)

Before round 2, on round 1's extracted wires: setup +36.3 ps at SS, hold
+25.1 ps at SS and +1.6 ps at FF; flat timing found no register 4.0 ps or
more worse than the view-based timing. The final stage (11:51 to 11:56)
reads setup +36.3 ps at SS and hold +24.7 ps at SS and +9.2 ps at FF, with
19,129 cells (r13: -20.4 ps setup, +8.9 ps hold at FF). Views 11:56 to 11:59.

Sign-off and checks
-------------------

``make signoff-top`` with ``--record`` (12:00 to 12:37, 4 cores; commit
bb23ca5): SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna,
rebuilt, faults, record). Figures beside run quinag_encap-r11 (release 1.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (release 1.0)
     - r14
   * - Setup, func, SS
     - +9.1 ps, ``queue_row[207]`` to ``pipe2_wr_data[15]``
     - +36.3 ps, ``queue_occupied`` to the enable of ``u_site3.u_data_gate.u_icg`` (``axi_clk``: +320.5 ps)
   * - Setup, shift, SS
     - +3,836.6 ps
     - +3,823.1 ps, ``scan_in[22]`` to ``pipe3_ptr_tag[14]``
   * - Hold, FF, both modes
     - +9.8 ps, ``s_axi_awaddr[4]`` to ``u_axi_port.write_address[4]``
     - +9.2 ps, ``command_data[6]`` to ``queue_row[38]`` (``axi_clk``: +11.0 ps, ``s_axi_awaddr[11]`` to ``u_axi_port.write_address[11]``); +24.7 ps at SS
   * - Hold cells (``make hold-buffers``)
     - 4,514
     - 1,721: 1,232 between the sites' header outputs and the header registers (305, 318, 311, 298 by site), 241 on input port paths, 135 on AXI port paths, 90 register to register, 21 scan hops, 2 SRAM pins
   * - Placed cells, cell area
     - 22,200, 2,986.8 um2
     - 19,130, 2,802.3 um2
   * - Power, IR drop
     - 117.46 mW, 1.23%
     - 116.58 mW, 1.14% (VSS at ``u_slab_table``; VDD 0.99%)
   * - Port register skew, func
     - 46.8 ps at SS
     - 11.7 ps at SS, 12.1 ps at TT, 19.7 ps at FF
   * - Clock slew at TT
     - 43.8 ps
     - 31.9 ps
   * - Worst data slew at SS
     - not recorded
     - 0.316 ns at ``_12171_/A`` (limit 0.32 ns)
   * - SRAM clock advance
     - 86.8 to 96.1 ps at SS, 81.9 to 90.2 ps at FF
     - 83.8 to 97.8 ps at SS, 92.3 to 98.5 ps at FF

The project's checks on the same layout, commit bb23ca5 (the pin lines of
``make clock-groups`` from the commit after it):

- ``make flat-timing`` (with run encap_pipe-r10): PASS at all four sites;
  func at SS setup +36.3 ps, hold +24.7 ps; func at FF hold +5.8 ps (the
  partition's own path), setup +187.4 ps; shift hold +11.0 ps at FF and
  +30.8 ps at SS (quinag_encap-r14-flat.txt).
- ``make clock-groups``: PASS, all 38 groups within 13.3 ps of the sites at
  SS (``south_u_pipe1_plain``) and 13.9 ps at FF (``north_u_pipe2_plain``);
  ``west_plain`` -3.2 ps at SS and +9.6 ps at FF (r13: 21.8 ps early at SS)
  (quinag_encap-r14-clock-groups.txt).
- ``make floorplan-checks``, ``make scan-shift`` and ``make fourstate``: PASS.
- ``make view-hold``: FAIL, as listed in signoff/pending: 9 paths more than
  2 ps worse through the views at FF (8 ``scan_out`` up to 5.26 ps, and
  ``hdr0_tag[1]`` 2.44 ps), 386 paths better at SS (up to 1.25 ps).

ECO top quinag_encap_eco-r5
---------------------------

``make eco-top`` on this top's final database with the ECO partition of run
encap_pipe_eco-r2 (12:00 to 12:43): flat timing read hold -1.6 ps at FF
before the repair (``u_pipe1``), no register 4.0 ps or more worse flat than
through the views; the repair added 51 hold buffers (release 1.0's ECO top:
268 cells), 102 nets routed again, the router reached 0 markers. Its final
report: setup +36.2 ps at SS, hold +10.1 ps at FF. ``make flat-timing-eco``:
PASS, func at FF hold +10.3 ps, func at SS setup +36.2 ps, shift hold +11.0
ps at FF. ``make view-hold-eco``: FAIL as in the baseline (5.26 ps worse at
FF on ``scan_out[9]``; 898 paths better at SS, up to 1.38 ps).

Hand-off
--------

``make -j4 handoff`` on runs encap_pipe-r10, encap_pipe_eco-r2,
quinag_encap-r14 and quinag_encap_eco-r5 (commit d36c8b8, about 8 minutes):
every view copied to build/handoff, and each of the eight self-contained
SDCs (two levels, two modes, baseline and ECO) read back with worst setup
and hold slacks equal to the project's SDC at SS, TT and FF. The top's func
SDC reads +36.329 ps setup at SS and +9.189 ps hold at FF.

Release bars
------------

``make -j2 release`` at commit 373b4ea on the same four levels (partition
and top 13:21 to 14:07, ECO partition and ECO top 13:46 to 14:36), each
``signoff run --release`` on 4 cores: SIGNOFF PASS at all four (partition 29
passed, ECO partition 29, top 30, ECO top 30). signoff/pending held the
project's row ``project:view-hold``, which ``--release`` took, since a row
with a key of the project's own names no check of ``signoff``.
