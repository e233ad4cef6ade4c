quinag_encap-r15: the top on the mended RTL
===========================================

Run r15 lays out the top from synthesis on the RTL and constraints of commit
386fb62, with the views of partition run encap_pipe-r11, in one ``make
flow-quinag_encap`` at the flow's thread counts (8 a stage, 12 for the route
stage and the ECO rounds). Against run r14 the top's RTL changes in two places:

- A site whose partition refuses a write, because the registered reset copy
  is low when the write arrives, takes the write back and is pending again.
  Before, a slot in the first cycle of a core reset took the pending site and
  the write was lost. The bench run ``reset_writes`` fails on the earlier RTL
  with 100 header and STATUS errors in its eight record trials.
- STATUS counts such a site as pending in the cycle of the refusal
  (``site_waiting``). Reverting this term alone fails two STATUS reads of
  ``reset_writes``, at r+1 of both reset lengths.

The func and shift SDCs add a 20 ps clock pin offset to the setup and hold
uncertainty of the paths between ``core_clk`` and ``axi_clk`` (50 and 28 ps).

Stage times (scripts/stage_times.py on the build's logs): synthesis to the
tree stage 29 minutes, global route 8.6, route stage 118 (05:29 to 07:27 UTC,
38 router markers after its 20 passes; r14: 54 minutes, 28 markers). The
route stage shared the machine with the partition's and the ECO partition's
sign-off and a CI run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Tree stage: setup at SS, hold at FF
     - +0.4 ps, +10.0 ps
     - +2.2 ps, +10.0 ps
   * - Global route before its repair: setup at SS
     - -122.0 ps
     - -160.4 ps, TNS -3,938 ps
   * - Global route after its repair: setup at SS, hold at FF
     - +2.5 ps, -15.4 ps
     - -37.2 ps (``queue_occupied`` to the enable of ``u_profile_shadow1``), -4.5 ps
   * - Extracted route: setup at SS, hold at SS and FF
     - +14.6 ps, -54.9 ps, -36.8 ps
     - +11.9 ps (``site_sel[1]`` to ``pipe3_wr_data[5]``), -43.0 ps, -37.2 ps

The global-route repair read +0.8 ps before its incremental route; the
estimate after it put the ``queue_occupied`` net at -37.2 ps, through an
inverter that the placer left among the site logic 118 um east of the flop
and a return to the executor. Routed and extracted, that path reads +32.3 ps.
The worst hold paths on the extracted route are the register port's read data
into the AXI half (``read_data[5]`` to ``s_axi_rdata[5]``, -37.2 ps at FF),
which now carry 28 ps of hold uncertainty. The ECO rounds repair hold.

The first ECO round (12 threads, from 07:27 UTC) set the clock pads of the 17
register groups again on the extracted wires, split 12 drivers over the slew limit, inserted
54 buffers for slew and 76 hold buffers (the worst hold path before it,
``read_data[5]`` to ``s_axi_rdata[5]``, -10.2 ps against the 10 ps margin),
and resized 4 cells for setup, the worst of which was the ``queue_occupied``
path into ``u_profile_shadow1`` at -21.2 ps on wire-load estimates for the
changed nets: 208 cells added or resized and 370 nets to route again. Its
router stopped twice on a register pin without an access point (DRT-1231),
``hdr2_data[169]`` (SE) after 2,191 markers in its first pass, and
``u_axi_port.write_data[5]`` (D) on the retry. Each stop removed the wires of
that register's nets and routed again in the same session. That third route
held between 1,622 and 1,684 markers for 9 passes (its twentieth pass at
08:44 UTC), and the round was stopped.

The stall has the cause that flow/eco_route.tcl already records for a
partition pin: the router keeps its own copy of the design within a session,
so a route run again in the session that stopped starts from the stopped
try's half-routed state. A stop on a cell's pin now lists the cell's signal
nets for a new session as well, which removes their wires ahead of its first
route. The round was started again with that change at 08:45 UTC. It made
the same 208 changes and stopped again on ``hdr2_data[169]`` (SE) after its
first pass (2,191 markers), listing the register's 5 nets. The second session
removed their wires ahead of its route and was in its first pass at 09:12 UTC
(1,614 markers at 80%), when the working session ended.

The round was run again from its start in the next working session, at the
same commit (cae2752) and thread count (times of day UTC):

.. list-table::
   :header-rows: 1

   * - Round, session
     - Time
     - Router markers by pass
   * - 1, first
     - 09:25 to 09:41
     - 2,191, then a stop on ``hdr2_data[169]`` (SE); its 5 nets listed
   * - 1, second
     - 09:41 to 10:04
     - 2,217, 344, then a stop on ``u_axi_port.write_data[5]`` (D); its 5 nets listed
   * - 1, third (both lists removed ahead of the route)
     - 10:04 to 11:05
     - 2,235, 347, 307, 152, 125, 86, then 78 to 1 over 43 passes, 0 after 51 passes
   * - 2 (hold also against flat timing)
     - 11:05 to 11:36
     - 392, 60, 56, 12, 12, 0 (6 passes)

The first round made the same 208 changes in each session. On its extracted
wires, before round 2: setup +29.2 ps at SS, hold +27.8 ps at SS and +2.3 ps
at FF; flat timing read hold +3.2 ps at FF (``u_pipe2``), and no register
4.0 ps or more worse than the view-based timing. Round 2 added 157 hold
buffers, 4 buffers for slew and 2 split drivers (163 cells, 325 nets routed
again). The final stage (11:36 to 11:41) reads setup +29.9 ps at SS and hold
+29.2 ps at SS and +7.5 ps at FF, with 19,325 cells. Views 11:41 to 11:44.

Sign-off and checks
-------------------

``make signoff-top`` with ``--record`` (11:47 to 12:47 UTC, 4 cores, beside
the ECO top's build; commit cae2752): SIGNOFF PASS, 29 checks passed (not
applicable: frozen, antenna, rebuilt, faults, record). Figures beside run
r14, the last top signed off on the earlier RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Setup, func, SS
     - +36.3 ps, ``queue_occupied`` to the enable of ``u_site3.u_data_gate.u_icg``
     - +29.9 ps, ``queue_occupied`` to ``ce_in`` of ``u_profile_shadow1`` (``axi_clk``: +243.1 ps)
   * - Setup, shift, SS
     - +3,823.1 ps
     - +3,868.0 ps, ``scan_in[22]`` to ``pipe3_ptr_tag[14]``
   * - Hold, FF, both modes
     - +9.2 ps, ``command_data[6]`` to ``queue_row[38]``
     - +7.5 ps, ``read_done`` (``core_clk``) to ``s_axi_rdata[25]`` (``axi_clk``), with the 28 ps hold uncertainty of the crossing; ``core_clk`` alone +9.7 ps (``ptr0_addr[4]`` to ``pipe0_ptr_addr[4]``); +29.2 ps at SS
   * - Hold cells (``make hold-buffers``)
     - 1,721
     - 1,559: 1,042 between the sites' header outputs and the header registers (232, 278, 301, 231 by site), 241 on input port paths, 111 on AXI port paths, 141 register to register, 24 scan hops
   * - Placed cells, cell area
     - 19,130, 2,802.3 um2
     - 19,326, 2,826.9 um2
   * - Power, IR drop
     - 116.58 mW, 1.14%
     - 116.52 mW, 1.14% (VSS at ``u_slab_table``; VDD 0.98%)
   * - Port register skew, func, ``core_clk``
     - 11.7 ps at SS, 12.1 ps at TT, 19.7 ps at FF
     - 9.7 ps at SS, 12.1 ps at TT, 20.2 ps at FF (``axi_clk``: 2.6 ps)
   * - Clock slew at TT
     - 31.9 ps
     - 36.8 ps
   * - Worst data slew at SS
     - 0.316 ns at ``_12171_/A``
     - 0.316 ns at ``_09378_/Y`` (limit 0.32 ns)
   * - SRAM clock advance
     - 83.8 to 97.8 ps at SS, 92.3 to 98.5 ps at FF
     - 86.2 to 94.1 ps at SS, 91.7 to 96.8 ps at FF

The project's checks on the same layout, commit cae2752:

- ``make flat-timing`` (with run encap_pipe-r11): PASS at all four sites;
  func at SS setup +29.9 ps, hold +29.2 ps; func at FF hold +6.8 ps, setup
  +222.0 ps; shift hold +7.5 ps at FF and +33.1 ps at SS
  (quinag_encap-r15-flat.txt).
- ``make clock-groups``: PASS, all 34 groups within 16.0 ps of the sites at
  SS (``west_gated``) and 15.3 ps at FF (``north_u_pipe3_plain``);
  ``west_plain`` -9.3 ps at SS and +7.5 ps at FF
  (quinag_encap-r15-clock-groups.txt).
- ``make floorplan-checks`` (with the top checks that CI runs on its
  floorplan, here on the routed top for the first time), ``make
  scan-shift`` and ``make fourstate``: PASS.
- ``make view-hold``: FAIL, as listed in signoff/pending. At FF, 18 partition
  outputs read hold more than 2 ps worse through the views: the four
  ``hdr_valid`` outputs into the header valid registers (11.9 to 13.3 ps) and
  into the header clock gates' enables (7.4 to 8.4 ps), and 10 ``scan_out``
  (up to 4.70 ps); none reads better by more than 0.05 ps. At SS, 485 header
  outputs read better, up to 1.32 ps (``hdr3_data[292]``), and 9 worse by more
  than 2 ps (the eight ``hdr_valid`` paths, up to 7.97 ps, and
  ``scan_out[5]``). The ``hdr_valid`` port of run encap_pipe-r11's views has
  a slew of 108 ps at FF at the smallest load; why its early arrival lies
  that far before the flat one has not been examined.

ECO top quinag_encap_eco-r6
---------------------------

``make eco-top`` on this top's final database with the ECO partition of run
encap_pipe_eco-r3 (11:47 to 12:33 UTC, 8 threads, beside the top's
sign-off): before its repair, flat timing read hold +6.9 ps at FF
(``u_pipe2`` +7.8 ps, ``u_pipe1`` +7.1 ps) and no register 4.0 ps or more
worse flat than through the views. The repair added or resized 18 cells
(r5: 51 hold buffers), 36 nets were routed again, and the router reached 0
markers after 6 passes (52, 42, 42, 2, 2, 0). Its final report: setup
+29.4 ps at SS, hold +10.2 ps at FF, 19,343 cells.

``make eco-top-signoff`` with ``--record`` (12:38 to 13:13 UTC, 8 cores;
tree at commit cae2752): SIGNOFF PASS, 29 checks passed (not applicable:
lock, antenna, rebuilt, faults, record; the lock is compared from the
checkout first, and passed). Setup +29.4 ps at SS (the top's path), +3,868.0
ps in shift; hold +10.0 ps at FF (``ptr0_addr[4]`` to ``pipe0_ptr_addr[4]``;
``axi_clk`` +11.0 ps, ``s_axi_awaddr[13]`` to
``u_axi_port.write_address[13]``) and +29.2 ps at SS; frozen against the
baseline top, 0 changes of ports, clock tree, pins, pin order and outline;
2,828.71 um2, 1,577 hold cells, 116.76 mW, IR drop 1.14%; worst data slew
0.315 ns at SS (``place8210/A``). Its rows of runs/signoff.csv come from the
run's copy of the tree's file.

``make flat-timing-eco``: PASS, func at FF hold +8.1 ps, func at SS setup
+29.4 ps, hold +29.2 ps, shift hold +10.7 ps at FF and +33.1 ps at SS.
``make view-hold-eco``: FAIL as in the baseline (section above and
signoff/pending): at FF 17 outputs more than 2 ps worse (up to 11.39 ps on
``hdr_valid`` of ``u_pipe0``) and ``hdr1_data[292]`` 0.09 ps better; at SS
1,063 header outputs better, up to 1.52 ps (``hdr3_data[183]``).

``make subsystem-goals`` on encap_pipe-r11, quinag_encap-r15,
encap_pipe_eco-r3 and quinag_encap_eco-r6: PASS. Baseline 4,087 hold cells
(0.226 of release 1.0's 18,090) and 17,455.16 um2 of cells (0.950); ECO
4,121 (0.224 of 18,362) and 17,675.64 um2 (0.950).

Path excerpts: quinag_encap_eco-r6-setup-func-SS.txt,
quinag_encap_eco-r6-hold-func-FF.txt and the shift pair beside them.

Hand-off
--------

``make -j4 handoff`` on runs encap_pipe-r11, encap_pipe_eco-r3,
quinag_encap-r15 and quinag_encap_eco-r6 (13:14 to 13:18 UTC, commit
cae2752): every view copied to build/handoff, and each of the eight
self-contained SDCs (two levels, two modes, baseline and ECO) read back with
worst setup and hold slacks equal to the project's SDC at SS, TT and FF. The
top's func SDC reads +29.940 ps setup at SS and +7.523 ps hold at FF.
