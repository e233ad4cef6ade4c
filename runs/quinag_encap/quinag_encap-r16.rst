quinag_encap-r16: the top on the views of partition run encap_pipe-r14
======================================================================

Run r16 lays out the top from synthesis on the RTL and constraints of commit
386fb62 with the views of partition run encap_pipe-r14 (every output's buffer
at its pin, early delays 0.7 ps short), inside ``make -j4 signoff
SIGNOFF="signoff run --record" SIGNOFF_BARS=`` started at commit de2697d;
commit f914307, made while it ran, changes only the ECO partition's flow.
The flow's thread counts: 8 a stage, 12 for the route stage and the ECO
rounds. The top's own flow inputs equal run r15's; only the partition views
differ.

A first try of this run, at commit 35d005f, reached the same global-route
figures (below) and was in its route stage, 58 markers after 14 passes, when
the machine was replaced and the build folder with it. This run started
again from synthesis on 2026-12-26.

Stage times (scripts/stage_times.py on the build's logs, UTC): synthesis to
global route 23:15 to 23:47 (tree stage 7.6 minutes, global route 8.4),
route stage 23:48 to 01:03 (75.5 minutes; r15: 118), first ECO round 01:03
to 02:47 in three sessions, second ECO round from 02:47.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (on r11's views)
     - r16
   * - Global placement: setup at SS, hold at FF
     - not recorded
     - +57.5 ps, -1.3 ps
   * - Tree stage: setup at SS, hold at FF
     - +2.2 ps, +10.0 ps
     - +1.2 ps, +10.0 ps
   * - Global route before its repair: setup at SS
     - -160.4 ps, TNS -3,938 ps
     - -205.4 ps, TNS -5,040.5 ps
   * - Global route after its repair: setup at SS, hold at SS and FF
     - -37.2 ps, not recorded, -4.5 ps
     - -12.9 ps (``port_hold``, ``core_clk``, to ``s_axi_awready``, ``axi_clk``), -2.9 ps, -6.6 ps
   * - Extracted route: setup at SS, hold at SS and FF
     - +11.9 ps, -43.0 ps, -37.2 ps
     - +29.0 ps, -46.2 ps, -50.7 ps (``read_data[5]`` to ``s_axi_rdata[5]``)

The route stage's router markers by pass: 7,844, 2,320, 2,639, 1,118, 551,
336, 237, 201, 159, 149, 110, 73, 58, 58, 26, 24, 24, 24, 24, 20, 20 (21
passes; r15: 38 after 20). The ECO rounds route the rest.

The first ECO round set the clock pads of the register groups again on the
extracted wires, split 9 drivers over the slew limit, inserted 66 buffers in
57 nets for slew and 164 hold buffers, and resized 4 cells: 324 cells added
or resized and 586 nets to route again. Its router stopped on a register pin
without an access point (DRT-1231) twice, each time listing the register's
nets for a new session, which removed their wires ahead of its route, as in
run r15:

.. list-table::
   :header-rows: 1

   * - Round, session
     - Time (UTC)
     - Router markers by pass
   * - 1, first
     - 01:03 to 01:18
     - a stop in the first pass on ``pipe1_wr_data[216]`` (SE)
   * - 1, second
     - 01:18 to 01:50
     - 2,882, 265, then a stop on ``hdr3_data[107]`` (SE)
   * - 1, third
     - 01:50 to 02:47
     - 2,887, 271, 189, 60, 37, 28, 26, 26, 10, then 10 to 1 over 11 passes, 0 after 21 passes

On the first round's extracted wires, before round 2: setup -1.1 ps at SS
(``port_hold`` to ``s_axi_awready``), hold +14.9 ps at SS and +0.7 ps at FF
(``s_axi_wdata[19]`` to ``u_axi_port.write_data[19]``); flat timing passed,
with no register 4.0 ps or more worse flat than through the views (r15: +2.3
ps at FF before round 2). Round 2 inserted 425 hold buffers against the
10 ps hold margin (r15: 157), 3 buffers for slew and split 1 driver: 432
cells added or resized and 865 nets to route again. Its first session
stopped on ``pipe1_wr_data[216]`` (SE) at 03:03 and listed the register's 5
nets; the second session (03:03 to 03:45) routed to 0 markers after 7 passes
(507, 51, 45, 6, 3, 3, 0). The final stage (03:45 to 03:52) reads setup
+14.3 ps at SS (``port_hold`` to ``s_axi_awready``) and hold +14.9 ps at SS
and +6.1 ps at FF (``s_axi_wdata[19]`` to ``u_axi_port.write_data[19]``),
with 18,886 cells. Views 03:52 to 03:54.

Checks on this layout
---------------------

The project's checks inside the same ``make -j4 signoff``, on r16 with run
encap_pipe-r14's netlist, parasitics and views:

- ``make view-hold``: **VIEW HOLD PASS** at both corners (04:04 to 04:17
  UTC), 3,600 hold paths a corner. Every partition output reads worse
  through the views than flat, none better: at FF 0.69 to 1.44 ps
  (``scan_out[2]`` of ``u_pipe1`` at the top's ``scan_out[6]`` the most, and
  the ``hdr_valid`` outputs of the other three sites 1.42 to 1.43 ps), at SS
  0.10 to 0.93 ps. Inputs read 1.19 to 51.15 ps worse at FF and 2.10 to
  85.87 ps at SS (``u_pipe3/wr_data[35]`` the most), none better.
- ``make flat-timing``: PASS at all four sites; func at SS setup +14.3 ps,
  hold +14.9 ps; func at FF hold +6.8 ps, setup +221.4 ps; shift hold
  +10.0 ps at FF and +24.9 ps at SS.
- ``make clock-groups``: PASS, all 34 groups within 12.1 ps of the sites at
  SS (``west_plain``) and 13.6 ps at FF (``north_u_pipe3_plain``).
- ``make floorplan-checks`` and ``make scan-shift`` (24 chains, 4,113
  flops): PASS. ``make fourstate``, a bench on the RTL, passed in the same
  build at 22:09.

Sign-off
--------

``make signoff-top`` with ``--record`` inside the same build (03:54 to
05:23 UTC, 4 cores, beside the ECO top's build and sign-off): **SIGNOFF
PASS**, 29 checks passed (not applicable: frozen, antenna, rebuilt, faults,
record). Its rows replace run r15's in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (on r11's views)
     - r16
   * - Setup, func, SS
     - +29.9 ps
     - +14.3 ps, ``site_sel[2]`` to ``pipe3_wr_data[189]``
   * - Setup, shift, SS
     - +3,868.0 ps
     - +3,849.3 ps, ``scan_in[22]`` to ``pipe3_ptr_tag[14]``
   * - Hold, FF, both modes
     - +7.5 ps
     - +6.05 ps, ``u_pipe3/hdr_data[412]`` to ``hdr3_data[412]``; +14.9 ps at SS
   * - Hold cells (scripts/hold_buffers.py)
     - 1,559
     - 1,398: 866 between the sites' header outputs and the header registers (122, 267, 181, 296 by site), 153 register to register
   * - Placed cells, cell area
     - 19,326, 2,826.9 um2
     - 18,887, 2,769.6 um2
   * - Power, IR drop
     - 116.52 mW, 1.14%
     - 116.58 mW, 1.14% (VSS at ``u_slab_table``; VDD 1.00%)
   * - Port register skew, func, ``core_clk``
     - 9.7 ps at SS, 12.1 ps at TT, 20.2 ps at FF
     - 12.6 ps at SS, 11.3 ps at TT, 19.6 ps at FF (``axi_clk``: 2.5 ps)
   * - Clock slew at TT
     - 36.8 ps
     - 35.2 ps
   * - Worst data slew at SS
     - 0.316 ns
     - 0.3194 ns at ``_09404_/Y`` (limit 0.32 ns)

Path excerpts: quinag_encap-r16-setup-func-SS.txt,
quinag_encap-r16-hold-func-FF.txt and the shift pair beside them. Picture:
quinag_encap-r16-final.png.

ECO top on r16
--------------

``make eco-top`` (run quinag_encap_eco-r7) on r16's final database with the ECO partition of run
encap_pipe_eco-r5 (03:54 to 05:00 UTC): before its repair flat timing read
hold -0.7 ps at FF (``u_pipe3``); the repair inserted 37 hold buffers (the
worst -1.48 ps at ``hdr3_data[264]`` with the flat gaps), 74 nets were
routed again, and the router reached 0 markers after 4 passes (92, 58, 58,
0). Its final report: setup +14.2 ps at SS, hold +8.5 ps at FF, 18,923
cells. ``make flat-timing-eco``: PASS.

``make view-hold-eco``: **VIEW HOLD FAIL** at SS. 168 of the 2,392 output
paths read hold better through the ECO partition's views than flat by more
than 0.05 ps, all header data outputs, up to 0.43 ps (``hdr2_data[237]``,
launched by ``u_output.header_fill[5]`` of ``u_pipe2``); the most worse is
0.97 ps. The FF half did not run inside the build, since the target stops at
the first failure; run by hand (``make view-hold-func-fast`` with the ECO
builds, 05:19 to 05:30 UTC) it passes: every output 0.58 to 1.50 ps worse
than flat, none better.

``make eco-top-signoff`` with ``--record`` (05:00 to 05:34 UTC, 12 cores,
tree at commit de2697d with the ECO stage of f914307): **SIGNOFF PASS**, 29
checks passed (not applicable: lock, antenna, rebuilt, faults, record; the
checkout's lock comparison passed first). Setup +14.2 ps at SS
(``site_sel[2]`` to ``pipe3_wr_data[189]``), hold +8.5 ps at FF
(``u_pipe3/hdr_data[45]`` to ``hdr3_data[45]``), 18,924 cells,
2,773.35 um2, 116.80 mW, IR drop 1.14%. Its rows replace run
quinag_encap_eco-r6's in runs/signoff.csv. ``make subsystem-goals`` and
``make handoff`` had not run on these layouts when this was written. The cause of the
optimistic reading of the ECO partition's views was found in the next
session: runs/encap_pipe/encap_pipe_eco-r6.rst.

ECO top on r16 with eco-r6's views
----------------------------------

``make eco-top`` (run quinag_encap_eco-r8, 06:59 to 08:01 UTC on 2026-12-27,
commit 8fb97f0) on r16's final database with run encap_pipe_eco-r6: the
layout of eco-r5 with views whose early tables at the 512 header data
outputs take the early path's own growth with the load. The ECO top's stage
reads the views, so it ran again; its flat hold repair gave what it gave in
eco-r7: flat timing read hold -0.7 ps at FF before the repair (``u_pipe3``),
37 hold buffers, 74 nets routed again, 0 router markers after 4 passes (92,
58, 58, 0). ``make flat-timing-eco``: FLAT TIMING PASS (func at FF: hold
+8.1 ps, setup +221.0 ps; func at SS: setup +14.2 ps, hold +14.9 ps; shift:
hold +10.0 ps at FF, +24.9 ps at SS).

``make view-hold-eco`` (08:02 to 08:18 UTC): **VIEW HOLD PASS** at both
corners. Every one of the 2,392 partition output paths reads hold worse
through the views than flat: 0.69 to 1.49 ps at FF (median 0.87 ps; most
worse ``hdr0_data[508]``) and 0.02 to 1.03 ps at SS (median 0.30 ps; most
worse ``hdr2_data[503]``), none better. Inputs read 1.19 to 51.15 ps worse
at FF and 2.10 to 85.88 ps worse at SS (``u_pipe3/wr_data[35]``), none
better.

``make eco-signoff`` with ``--record`` on eco-r6 (06:59 to 07:47 UTC, 4
cores, beside the ECO top): **SIGNOFF PASS**, 28 passed; the figures it
recorded equal eco-r5's rows of runs/signoff.csv.

``make eco-top-signoff`` with ``--record`` (08:02 to 08:37 UTC, 12 cores, beside the flat and view checks):
**SIGNOFF PASS**, 29 checks passed (not applicable: lock, antenna, rebuilt,
faults, record; the checkout's lock comparison passed first). Setup
+14.2 ps at SS (``site_sel[2]`` to ``pipe3_wr_data[189]``), hold +8.37 ps at
FF (``u_pipe3/hdr_data[45]`` to ``hdr3_data[45]``), 18,924 cells,
2,773.35 um2, 116.80 mW, IR drop 1.14%, port register skew 12.7, 11.3 and
19.6 ps at SS, TT and FF, clock slew 35.2 ps at TT. Of the recorded figures only the hold slack differs from
eco-r7's (8.37 ps against 8.50 ps): the sign-off times the top through the
partition's views, whose early tables moved.

Excerpts: quinag_encap_eco-r8-setup-func-SS.txt, quinag_encap_eco-r8-hold-func-FF.txt
and the shift pair beside them (scripts/path_excerpts.py), the two
``make view-hold-eco`` reports quinag_encap_eco-r8-view-hold-FF.txt and
-SS.txt, and the picture quinag_encap_eco-r8-final.png.

``make subsystem-goals`` on r14, r16, eco-r6 and eco-r8: SUBSYSTEM GOALS
PASS for both. Baseline: 3,974 hold cells (0.220 of release 1.0's 18,090;
partition 644, top 1,398), 17,420.08 um2 of cells (0.948). ECO: 4,047
(0.220 of 18,362; partition 653, top 1,435), 17,655.51 um2 (0.949).

``make handoff`` on r14, r16, eco-r6 and eco-r8 (08:37 to 08:54 UTC):
each of the eight self-contained SDCs read back with worst slacks equal to
those of the project's SDC at the slow, typical and fast corners, and the
views were copied into build/handoff.
