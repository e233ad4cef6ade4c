encap_pipe_eco-r5: the fill-byte ECO on the routed partition of run r14
=======================================================================

The fill-byte change on a copy of the routed partition of run encap_pipe-r14
(``make eco-partition``, 8 threads a stage).

Run eco-r4
----------

The first ECO on r14 ran at commit 35d005f inside ``make -j4 signoff
SIGNOFF="signoff run --record" SIGNOFF_BARS=`` from 20:16 to 20:48 UTC on
2026-12-26. The scripted stage added 536 cells and removed 512 inverters
(613 cells added or resized, cell area 3,716.37 against 3,662.63 um2). The
flow's ECO stage then inserted 6 buffers for slew and 9 hold buffers and
routed 29 nets again. ``make eco-signoff`` with ``--record`` gave
**SIGNOFF FAIL**, 27 passed, ``electrical`` failed: slew/func/SS and
slew/shift/SS read one pin over, the scan input of
``u_output.header_data[264]`` at 323.1 ps (limit 320 ps).

None of that net's cells had changed. Its driver is the inverted output of
``lane_select[119]`` (an ``SDFHx1`` at (48.9, 93.4) um), and it runs 85 um
south to the scan input at (42.4, 8.9) um. Its wire capacitance was 19.41 fF
in the baseline's parasitics (290 ps at the scan input), 19.50 fF after the
scripted stage (290.6 ps), and 21.84 fF in the final parasitics (323.1 ps):
the ECO stage's route of its 29 nets moved this net's wire, and no step after
that route checks slew on the extracted wires. The scripted stage repairs the
nets of its own cells only, so a margin there could not reach this net.

Run eco-r5
----------

The ECO partition's eco stage (flow/encap_pipe/eco_stage.tcl, set in
flow/encap_pipe_eco.mk) now runs the flow's eco stage with its design repair
at a 15% slew margin, above the 11% rise seen on that net. The baseline
partition keeps the flow's stage, so run r14 and its sign-off stand.

``make eco-partition`` at commit de2697d with that change (8 threads a
stage, beside the top's placement and route): partition flow again from
synthesis on a new machine (equal to r14 where compared: global route
+88.0 ps and +5.5 ps, final +111.0 ps and +6.4 ps), scripted stage 23:15 to 23:33 UTC on
2026-12-26 (the same 536 cells added, 512 inverters removed, 613 cells
changed, 1,202 nets routed again), eco stage 23:33 to 23:51 (27 slew
violations found at the margin, 42 buffers in 26 nets, 2 cells resized,
9 hold buffers; 53 cells changed, 89 nets routed again, 0 router markers),
final, GDS and views to 23:55. The scan input of
``u_output.header_data[264]`` now reads 58 ps at SS.

Sign-off from the patched tree (``make eco-signoff SIGNOFF="signoff run
--record" SIGNOFF_BARS=``, 4 cores, 23:55 to 00:38 UTC)::

    SIGNOFF PASS encap_pipe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its rows replace run encap_pipe_eco-r3's in runs/signoff.csv. ``lock`` is not
applicable inside the patched tree, which has no lock beside it; the checkout's
lock comparison ran first and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - encap_pipe_eco-r3 (on r11)
     - encap_pipe-r14
     - encap_pipe_eco-r5
   * - Cell area
     - 3,711.73 um2 (1.0121 of r11)
     - 3,662.63 um2
     - 3,720.54 um2 (1.0145 of r14, goal 1.03)
   * - Placed cells
     - 30,869
     - 30,796
     - 30,948
   * - Hold cells (scripts/hold_buffers.py)
     - 636
     - 644
     - 653
   * - Setup at SS
     - +104.2 ps
     - +113.4 ps
     - +112.1 ps (``core_rst_n`` to ``u_input.write_valid``)
   * - Hold at FF
     - +10.0 ps
     - +4.8 ps
     - +9.6 ps (``record_data[104]`` to ``record_bytes[104]``, func and shift modes)
   * - Worst slew at SS
     - not recorded
     - not recorded
     - 276.0 ps at the scan enable of ``u_output.g_one_pass.u_header_gate.u_icg`` (limit 320 ps)
   * - Port register skew, func, SS
     - not recorded
     - 27.5 ps
     - 30.0 ps (``u_output.header_data[33]``)
   * - Total power
     - 24.78 mW
     - 24.75 mW
     - 24.81 mW
   * - IR drop
     - 0.49%
     - 0.37%
     - 0.37%

Worst-path excerpts: ``runs/encap_pipe/encap_pipe_eco-r5-*.txt``.
