==========================
Quinag-ENCAP design review
==========================

The specification was reviewed before design work began, in three independent
passes that were given only the requirements and the specification. Each pass
hunted one kind of failure. One took ordinary operation, one the limits, errors
and mode changes, and one the budgets. Each worked concrete cases through the
design step by step and reported only faults that it could show with a failing
case. A second review then worked the register port, the resets and the IR-drop
analysis again. Findings R1 to R8 come from the first review and C1 to C5 from
the second. D1 was found in the layout runs and D2 in a sign-off run. R1 to D2
are fixed in the specification and in the design. E1 to E10 were found in the
work after release 1.0, from its records and its layouts. The last column
names the testbench runs (``+test=NAME``), tests or layout runs that check
each fix. Every testbench run named there passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two records on one pipe in consecutive cycles. The second record's bytes replace the first's at edge 5, while the first's profile word is still being used, so the first header carries the second record's bytes.
     - high
     - A stage 5 record register beside the profile word register.
     - bench back_to_back, workload
   * - R2
     - The shipped fakeram models OR a write into the word. A FREE can't clear the allocated flag, a rewritten granule reads old OR new, and unknown contents stay unknown.
     - high
     - The project's own model of each macro type, in which a write replaces the word, used in every simulation and at sign-off.
     - bench slot_writes (rewrites with fewer ones set), alloc_free, lookup
   * - R3
     - ``core_rst_n`` alone while the port is idle after a FREE. The core toggle resets, differs from the AXI toggle, and the FREE runs again on the rebuilt list. A transfer accepted when the reset hits is answered as done.
     - high
     - The core half realigns to the AXI half, a transfer not yet answered gets SLVERR, and the port accepts nothing while the core is in reset.
     - bench core_reset
   * - R4
     - ``axi_rst_n`` alone while a table write is merged but not broadcast. A write accepted right after the reset replaces the held address, and the old data goes to the new granule.
     - medium
     - The core copies a request when it takes it and finishes it. A popped slab stays allocated under its owner tag.
     - bench axi_reset (an ALLOC answered but not yet taken when the reset comes)
   * - R5
     - A FREE two cycles after a core reset, during the free list rebuild. The rebuild overwrites the pushed entry and the slabs linked before it are lost.
     - high
     - FREE and slab-table reads wait until the rebuild ends, and ALLOC reads empty until then.
     - bench core_reset, alloc_free
   * - R6
     - One pipe gets no update slot for a long time. The next table write waits, and each STATUS read, ALLOC and FREE waits behind it.
     - medium
     - Separate read and write request paths, a one-entry broadcast queue, and SLVERR for a table write that finds the queue occupied.
     - bench starved
   * - R7
     - A register driving a macro input directly, at FF. A 50 ps macro clock advance at SS shrinks to about 25 ps at FF, which leaves the path short of the 50 ps macro hold time.
     - medium
     - Macro clocks advanced about 90 ps at SS and at least 45 ps at FF, checked at both corners, with room for hold buffers at each macro pin edge.
     - run encap_pipe-r5: advance 68.8 to 101.3 ps at SS and 36.6 to 58.2 ps at FF, one bank short of 45 ps at FF, every macro input meets hold at FF (worst 17.3 ps)
   * - R8
     - The fakeram Liberty already gives each macro some power at the workload, so adding 3 mW counts an SRAM at about 6 mW.
     - low
     - Each SRAM counts 3 mW in total, and only the shortfall of its Liberty power is added.
     - run encap_pipe-r5: each SRAM counts 3.00 to 3.03 mW; the top's IR-drop run is not made yet
   * - C1
     - A transfer accepted right after an AXI reset while the core is still finishing an older one. The old answer is taken for the new transfer, and the new one is lost.
     - high
     - After an AXI reset the ready signals stay low until the core is idle and the two halves of the handshake agree.
     - bench axi_reset
   * - C2
     - STATUS read in the cycle in which the queue word moves into the sites. Neither the queue nor the sites show it, so software sees no pending pipe.
     - medium
     - A pipe reads pending while its site is pending or the queue is occupied.
     - bench starved (STATUS read at twelve offsets around the move of the queue word into the sites)
   * - C3
     - FREE of a slab that is already free, for example a FREE repeated after its answer was lost. The slab is linked twice and later handed out twice.
     - high
     - A FREE of a slab whose allocated flag is clear changes nothing and answers SLVERR.
     - bench axi_reset (FREE repeated after its answer was lost to either reset), alloc_free, core_reset
   * - C4
     - Top IR-drop run with the partitions drawing no current. The top's drop is reported far too low.
     - medium
     - Each partition draws its own workload power at its M6 pins in the top's IR-drop run.
     - run quinag_encap-r6, the top's IR-drop run (1.05% at 117.6 mW). The power report notes ``each encap_pipe counts with the 24.83 mW of its own run``, the total of run encap_pipe-r7, and the instance power list of the IR-drop run holds ``"u_pipe0" "0.024830674339617498"`` and the same for ``u_pipe1`` to ``u_pipe3``. The per-instance power table of that report lists the four partitions at 0.0 W, since the partition's Liberty carries no power, so no line of that table shows it.
   * - C5
     - A one-cycle ``core_rst_n`` pulse between two ``axi_clk`` edges. The AXI side never sees it, its handshake stays out of step, and a write in flight is answered OKAY.
     - high
     - The reset is captured on ``core_clk`` and stretched, and the port logic is reset only after the AXI side has dropped its ready signals. Such a pulse is a full core reset.
     - bench core_reset (six one-cycle pulses between AXI edges while transfers are presented)
   * - D1
     - ``core_rst_n`` enters on the west edge at 50% of the period and must reach the header valid registers of pipe 3 and the reset pin of ``u_pipe3``, some 500 um east, in the same cycle, while the partition takes another 50% for its own reset paths. The partition's clock pin is also clocked one insertion delay early.
     - high
     - Fixed. ``core_rst_n`` is registered once on the west edge and every core register, the partitions included, is reset from the copy, which has a whole cycle to cross the die. The core acts on the reset one edge later, as the interface specification states. The partition and its budget are unchanged.
     - tests ``core_reset``, ``axi_reset``; runs quinag_encap-r2 (before: placed -64.2 ps, -321.4 ps after global routing) and quinag_encap-r4 (placed -8.0 ps)
   * - D2
     - Gate simulation from a random start, after the fix of D1. Assertions that sample the retimed reset judge the first clock edge, when the retimed register still holds its random start value, and fail although the design is correct.
     - low
     - Fixed. The top's assertions are held off on the raw ``core_rst_n``, which the bench drives from time zero. The partition's write-slot assertion holds from the second edge that samples its reset pin high, using ``$past`` inside the assertion, so the partition's netlist is unchanged.
     - gate simulation at both levels from three random starts and from all ones; run encap_pipe-r6 (before: 0 of 10 runs pass) and encap_pipe-r7

   * - E1
     - Hold timed through the partition's timing view. The view holds one clock-to-output table an output, from the late path, so the top read ``hdr_data[37]`` hold 15.4 ps better than flat timing at FF, and the ECO partition's header outputs up to 138.7 ps better.
     - high
     - The views stage adds an early group to each output and derates the inputs' hold margins (see E7 for its tables), and sets the early delays 0.7 ps short. Each output's buffer stands at its pin, and no output pin stands over a macro (commit c62c73f): with run encap_pipe-r11's views, whose ``hdr_valid`` buffer lay 116 um from its pin, the top read that output 13.30 ps worse than flat at FF. ``make view-hold`` compares hold through the views with flat timing at every partition output. With run encap_pipe-r14's views it passes both in run quinag_encap-r15's netlist and parasitics (at FF every output 0.68 to 1.86 ps worse than flat, at SS 0.08 to 1.27 ps) and in run quinag_encap-r16, the top laid out on those views (0.69 to 1.44 ps and 0.10 to 0.93 ps). R16 gives SIGNOFF PASS. At an output launched by more than one register (the fill-byte ECO's header data outputs, whose data, fill and mask registers meet in one OAI21) the early table also takes the early path's own growth with the load, measured by the views stage (commit 8fb97f0); moved by the early gain at no load alone, run encap_pipe_eco-r5's views read 168 header outputs up to 0.43 ps better than flat at SS in the ECO top. With run encap_pipe_eco-r6's views ``make view-hold-eco`` passes in the ECO top laid out on them (run quinag_encap_eco-r8: 0.69 to 1.49 ps worse at FF, 0.02 to 1.03 ps worse at SS, none better).
     - tests/test_view_hold.py (the late-only view fails); ``make view-hold`` (doc/integration.rst, section Hold through the partition's timing views); runs encap_pipe-r12, encap_pipe-r14, encap_pipe_eco-r6, quinag_encap-r16 and quinag_encap_eco-r8
   * - E2
     - The partition's global-route stage repaired hold to 22 ps, the routed 10 ps plus a 12 ps guard for the move to the extracted wires, and added 1,846 buffers on endpoints already at +7.5 ps. The move has no bias (-0.7 ps median at FF), only spread.
     - medium
     - Fixed. Hold is repaired on the extracted wires only, in the ECO stage, whose route now retries past a pin without access point. Hold is also repaired with the kit's HB delay cells, which the dont-use list had barred.
     - run encap_pipe-r9: 1,795 hold buffers against 3,394, hold +10.2 ps at FF, SIGNOFF PASS; run encap_pipe-r10: 682 hold cells
   * - E3
     - The top balanced its register groups against the partition's latest register (``max_clock_tree_path``), 18 ps after the mean of its registers at FF and 27 ps at SS. Its header registers sat 16 to 25 ps after the sites' mean at FF, and 3,027 of its 4,514 hold buffers lay on header paths. The partition pads no header output, so the padding was the top's alone.
     - medium
     - Fixed. The views stage writes the mean insertion delay, and the top's tree stage, its clock balance and ``make clock-groups`` count from it.
     - run quinag_encap-r12, tree stage: 257 header hold buffers against 2,330 in run r11's tree stage
   * - E4
     - The top's clock was set in seven ECO rounds on the extracted wires, 331 minutes of an 11-hour release build, because the tree stage left wide leaves, late leaf buffers and pads sized on placement estimates.
     - medium
     - The tree stage splits wide leaves and feeds late leaf buffers, the pads are mostly delay cells and are set again on the global-route estimate, and the ECO stage has two rounds.
     - run quinag_encap-r12: tree stage 1,406 hold buffers and 182 pad cells, groups within 10.5 ps at SS and 17.3 ps at FF on the global-route estimate. Open: its first ECO round, the first to read the partition's early views, added 1,231 hold buffers on the routed top and left 1,760 router markers, and the run was stopped. Run quinag_encap-r14 closes in two ECO rounds (one balance of the pads on the extracted wires, one repair), 130 minutes on 12 threads against release 1.0's seven rounds and 331 minutes, with SIGNOFF PASS and all groups within 13.9 ps; the release 1.1 build from an empty folder (record runs/release-1.1.rst) ran the same two rounds in 116 minutes and took 6 hours 2 minutes in all, against release 1.0's 11 hours
   * - E5
     - The committed worst-path excerpts took the first path of the report. Run r11's setup excerpt showed the ``axi_clk`` path at +362.7 ps where the run's worst was +9.1 ps.
     - low
     - Fixed. ``scripts/path_excerpts.py`` writes each excerpt from the path that sets the run's figure, with the worst path of each other group, and fails where no path matches the figure.
     - tests/test_path_excerpts.py; r8, r9 and r11 excerpts
   * - E6
     - Flat timing read a partition's parasitics with ``read_spef -path``, which dropped its coupling capacitance at its port nodes (3.4 of 4.7 fF on ``hdr_data[37]``), so hold at the partition boundary read about 6 ps low.
     - low
     - Fixed. Flat timing keeps coupling capacitance at both levels.
     - measured on the release 1.0 layouts with ``make view-hold``; tests/test_flat_timing.py passes unchanged
   * - E7
     - The views of run encap_pipe-r10 read hold on every partition output 1.1 to 14.3 ps better than flat timing at FF (``hdr_data[25]``), where r8's, from the same script, had read none better. ``write_timing_model`` had run after the session timed the design with the SDC's 10 fF on the header outputs, which OpenSTA kept in each port's reduced net (223.0 ps at ``hdr_data[25]`` against 207.9 ps in a fresh session); the early tables were moved from those delays by shifts measured without derates; and each output's inner net was counted again as its pin capacitance.
     - high
     - Fixed in the views stage: the SDC's port loads are left out of its session, the tables are anchored on arrivals and port slews measured there with no load and no derates, and outputs carry no capacitance.
     - ``make view-hold`` with r10's views in release 1.0's tops: FF none better (was 14.3 ps), 8 paths more than 2 ps worse; SS 1.15 ps better at most (doc/integration.rst)
   * - E8
     - The top missed setup by 20.4 ps at SS on the write broadcast (``queue_row[11]`` to ``pipe2_wr_data[11]``, run quinag_encap-r13). Its global-route stage repaired no setup, so the broadcast reached the route at -18.7 ps, and the ECO rounds time the nets that they change on estimates: the path read +3.5 ps after round 1's repair and -11.5 ps once routed, +1.88 ps after round 2's and -20.4 ps once routed.
     - high
     - The global-route stage repairs setup, as the partition's does, and the ECO rounds repair setup to 25 ps, the move measured on r13 (15.0 and 22.3 ps). The sign-off margins do not move.
     - run quinag_encap-r14: global route -122.0 ps before the repair and +2.5 ps after it (16 cells resized, 6 inserted); extracted route +14.6 ps at SS (r13: -18.7 ps); sign-off after two ECO rounds +36.3 ps at SS (r13: -20.4 ps), SIGNOFF PASS
   * - E9
     - ``west_plain`` ended 21.8 ps before the sites at SS (limit 20 ps; run quinag_encap-r13). Its tap hung on one unrepeated wire of 50 to 60 ps from the end of the return line; a wire's delay is alike at SS and FF while the sites' is mostly cells, so the group lay 41 ps earlier at SS than at FF, and whole pads (18.1 and 10.0 ps) left at best 17.6 ps at one corner.
     - medium
     - A tap more than one trunk stage (62 um) from its feed gets a line of trunk buffers of its own (specification, section Clock trees).
     - run quinag_encap-r14, extracted route: without pads the group's spread is 67.5 ps (r13: 81.8 ps), and the first ECO round's balance expects 11.1 ps at worst (r13: 17.6 ps). Open: the global-route estimate read the west groups 58 ps later at SS against the sites than the routed wires, so the pads set there are set again in the ECO stage. Routed and signed off, ``make clock-groups`` reads ``west_plain`` -3.2 ps at SS and +9.6 ps at FF (r13: 21.8 ps early at SS)
   * - E10
     - The router of an ECO round stopped on a partition pin without access point (DRT-1231, ``u_pipe3/wr_data[248]``, run quinag_encap-r14), on a net that the round had not changed. The retry, written for a cell, removed the wires of every net of the partition (888) and the router then held at 464 to 477 markers for 13 passes. A buffer split halfway to a partition input also stood over the partition's pin row. With 11 nets removed, the retry still held at 459 markers for 15 passes: the router keeps its own copy of the design from one call to the next in a session, so the second route started from the stopped try's half-routed state.
     - medium
     - A stop on a partition or macro pin lists the nets of that block's pins within 2 um a try, and the route starts again in a new session, which removes their wires ahead of its first route (flow/eco_route.tcl; the stage rule runs the session again on exit status 3). A stop on a cell's pin lists every signal net of the cell in the same way (commit 45a01ee): on run quinag_encap-r15 the in-session retry after stops on two register pins held at 1,622 to 1,684 markers for 9 passes. New cells of an ECO round keep 3 um from every partition and macro.
     - run quinag_encap-r14, first ECO round: the first session stopped on ``u_pipe3/wr_data[248]`` after 17 minutes and listed 11 nets; the second routed clean, 0 markers after 35 passes (1,600, 271, 207 and 67 after the first four; 72 minutes of route), and run r14 was signed off. The partition's ECO stage, whose router stops on a cell pin, wrote run encap_pipe-r10's database byte for byte with the new script, and the ECO partition's (run encap_pipe_eco-r2) as well. Run quinag_encap-r15, first ECO round with commit 45a01ee: stops on ``hdr2_data[169]`` (SE) and ``u_axi_port.write_data[5]`` (D) each listed 5 nets for a new session, and the third session routed to 0 markers after 51 passes (2,235, 347, 307 and 152 after the first four); run r15 was signed off. The partition's and the ECO partition's ECO stages (runs encap_pipe-r11 and encap_pipe_eco-r3), run again with that script, wrote the same databases, GDS and views byte for byte

The first review also checked cases that hold as specified: record wrap
(granule 1022 with four granules and granule 1023 with one), slot writes
followed by lookups of the same granule and profile, every bus width, both
outlines, the monitor's place over site 2, the header pin density, the macro
channels, the bank-to-profile path, the area of the planned change and the
scan chain lengths. The bench runs lookup, vectors and random cover the
first two of these.
