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
(1,614 markers at 80%), when the working session ended. No later figure of
this run exists.

Not run on this layout yet: ECO round 2, the final stage and views, the
top's sign-off, the ECO top and its sign-off, ``make flat-timing``,
``make clock-groups``, ``make scan-shift``, ``make floorplan-checks``,
``make view-hold``, ``make subsystem-goals`` and ``make handoff``.
