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

What is still open on this run: no ECO round has finished, so the run has no
final stage, no sign-off, no clock-group check on routed wires and no ECO
top. Its fixes are shown only on the estimates and the route stage's
extracted wires above.

Probe (08:44 to 09:09, not a flow stage): the first round's script up to
its route, with the wires of the same 11 nets removed before the router's
first pass instead of after a stop, and the router cut to 4 passes. The
router did not stop on the pin, and read 1,648, 282, 209 and 68 markers
(r13's first round: 2,064, 309, 268 and 110). So the hold at about 460
markers comes from the retry, which routes again on the database that the
stopped try left, and not from the round's cells. The next flow change is
a retry that starts again from the round's database as it was before the
route. The probe wrote no database that the flow reads.
