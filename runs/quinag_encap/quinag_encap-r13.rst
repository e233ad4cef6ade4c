quinag_encap-r13: the clock built in its stages, with run encap_pipe-r10's anchored views
========================================================================================

Run r13 is run r12's flow (commits 330f04e and 77d8fb0, the hold repair with
delay cells of 71338f5) on the partition of run encap_pipe-r10 with its
views written again at commit 0123175 (doc/integration.rst, section Hold
through the partition's timing views). The views changed, so the top was
built again from its floorplan, 8 threads a stage, with the ECO partition's
runs and ``.ci/run`` beside it for part of the time. Two starts before it
were stopped in placement and in the tree stage when the views were found to
read hold up to 14.3 ps better than flat timing (design review, E7).

Stage times (from the stage logs): floorplan to placement 10 minutes, tree
stage 7, global route 6, route 71 (18 router markers after its passes), ECO
round 1 98 (34 router passes), ECO round 2 36 (6 router passes, 01:14 to
01:50), final stage 4. The views stage then stopped on the top's outputs,
whose tables use more than one load index; it now draws each table back on
its own index (commit 14414cd, the partition's views byte for byte as
before) and wrote the top's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - r12 (r8's views, then the first early views)
     - r13 (r10's anchored views)
   * - Tree stage: hold cells (scripts/hold_buffers.py)
     - 1,406
     - 1,533 (1,080 on header paths, 237 input-port paths, 138 AXI port paths, 66 register to register, 9 scan hops, 3 SRAM pins)
   * - Tree stage: setup at SS, hold at FF
     - not recorded
     - -6.7 ps (``core_rst_retimed_n``), +10.0 ps
   * - Clock pads at global route
     - 144 BUFx2 and 38 HB4xp67
     - 140 BUFx2 and 38 HB4xp67
   * - Global route: setup at SS, hold at FF
     - -61.6 ps, -7.5 ps
     - -70.3 ps (``site_sel[2]`` to ``pipe3_wr_data[77]``), -14.5 ps
   * - Register groups on the global-route estimate
     - within 10.5 ps at SS and 17.3 ps at FF
     - within 19.7 ps at SS and 19.0 ps at FF (``north1_gated_clock``)
   * - Route stage
     - 93 min, 15 markers
     - 71 min, 18 markers
   * - Extracted wires before the ECO stage: setup at SS, hold at SS and FF
     - -12.6 ps, -30.8 ps, -5.5 ps
     - -18.7 ps, -41.8 ps, -15.6 ps
   * - ECO round 1 (pads on the extracted wires, repair)
     - 1,231 hold buffers, 1,352 cells, 2,368 nets; 1,760 markers after 64 passes, stopped
     - 53 hold buffers, 58 slew buffers, pads changed at 12 of 18 group taps (one to four a tap); 180 cells, 317 nets; 0 markers after 34 passes, 98 min
   * - Before ECO round 2: setup at SS, hold at SS and FF
     - not reached
     - -11.5 ps (``queue_row[11]`` to ``pipe2_wr_data[11]``), +17.8 ps, +2.6 ps

Before round 2 the flat timing of the repair (func mode at FF, all four
sites) read hold +3.3 ps and setup +224.1 ps and passed, and no register
read worse flat than through the views, so the flat repair set no gap: the
views no longer hide hold at the top. Round 2 then repaired 145 endpoints
under the 10 ps margin with 145 hold cells and 3 slew buffers, 149 cells and
296 nets in all, and routed again.

Its setup repair found no violation, although the loaded top read -11.5 ps
at SS. Two probes on round 1's database show why: ``repair_design``, which
runs first, buffered the inverter on ``queue_row[11]`` for its slew (20.4 fF,
139 ps), and the path then read +1.88 ps, both with the nets that it changed
timed by the wire-load model (EST-0027) and with them estimated from
placement under the extracted parasitics. The path runs from the west region
to site 2 with slews of 139 to 203 ps, and its launch register is clocked
137 ps after the capture register. Round 1's setup repair had read +3.5 ps
on its new nets, which the extracted wires of its route then read -11.5 ps:
whether round 2's buffer holds on routed wires shows only after its route.

Round 2 routed to no marker. On its extracted wires (final stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 final stage
   * - Setup at SS
     - -20.4 ps, TNS -30.9 ps: ``queue_row[11]`` to ``pipe2_wr_data[11]`` and ``pipe3_wr_data[11]``
   * - Hold at FF and SS
     - +8.9 ps, +25.4 ps
   * - Setup at FF
     - +224.8 ps
   * - Cells
     - 19,170 (10,145 buffers and inverters)
   * - Hold cells (scripts/hold_buffers.py)
     - 1,731: 1,217 on header paths (213, 312, 335 and 357 at sites 0 to 3), 241 input-port paths, 138 AXI port paths, 108 register to register, 20 scan hops, 7 SRAM pins

Round 2's slew buffer on the path (``wire12260``, a BUFx2 on 19.8 fF at
130 ps) read the path +1.88 ps on estimated wires; routed, it reads -20.4 ps,
8.9 ps worse than before the round. The path carries about 785 ps of data
delay from the west region to sites 2 and 3, and the clock reaches its
launch register 137 ps after its capture registers, so it has no room for a
slow stage. The top therefore misses setup at sign-off on this layout.

With four partitions of run encap_pipe-r10 (682 hold cells each) the
subsystem holds 4,459 hold cells, against release 1.0's 18,090 and the goal
of at most 9,045.

Checks on this layout:

- ``signoff run signoff/quinag_encap.toml --record`` (7 cores, 35 minutes):
  SIGNOFF FAIL, 24 passed (DRC in 2,068 s, LVS and routing among them);
  failed ``slack`` (setup -20.4 ps at SS, ``queue_row[11]`` to
  ``pipe2_wr_data[11]``, 2 of 10,253 endpoints, -30.9 ps in all) and
  ``electrical`` (2 pins over the 0.32 ns slew limit at SS, ``_09126_/Y``
  0.340 ns and ``_09119_/Y`` 0.340 ns); ``power``, ``ir`` and ``levels``
  could not run, since this build folder held no sign-off report of the
  partition. Run again with run encap_pipe-r10's sign-off report in place
  (``--only power,ir,levels``, its own folder), all three pass: 116.50 mW
  (release 1.0: 117.46 mW), IR drop 1.14% (1.23%).
  Hold +8.9 ps at FF, cell area 2,804.1 um2 (release 1.0: 2,986.76 um2).
  The run wrote its figures into runs/signoff.csv although it failed; that
  file was restored, and r11's rows stay recorded.
- ``make flat-timing``: func at FF passes (hold +4.0 ps, setup +235.1 ps);
  func at SS fails on the same setup path (-20.4 ps; hold +25.4 ps); shift
  passes at SS (hold +29.4 ps) and FF (hold +10.1 ps).
- ``make clock-groups``: fails on one group, ``west_plain`` 21.8 ps before
  the sites' mean at SS (limit 20 ps); the others lie within 15.5 ps.

On this layout the subsystem's cell area would be 17,473.5 um2 with four r10
partitions, 0.951 of release 1.0's 18,371.2 um2 (goal at most 0.97), and its
hold cells 4,459 (goal at most 9,045); neither counts until a top is signed
off.

ECO top on this layout (``make eco-top``, 8 threads, 02:21 to 03:08 with
the ECO partition's views written again): flat timing with the changed
partition set no hold gap, the hold repair added 37 cells and routed 74 nets
to no marker, and the ECO top holds 1,768 hold cells (1,731 + 37). Its
final-stage figures: setup -20.4 ps at SS (the same path), hold +9.8 ps at
FF. With four ECO partitions (686 hold cells each) the ECO subsystem would
hold 4,512 hold cells. Its sign-off was not run in this session.

The layout picture of the final stage is
runs/quinag_encap/quinag_encap-r13-final.png: the write broadcast runs from
the west region along the north edge of the four sites, and the failing path
is its longest leg. The path as the final stage reports it is in
runs/quinag_encap/quinag_encap-r13-setup-final-SS.txt.
