encap_pipe_eco-r2: the fill-byte ECO on the routed partition of run r10
=======================================================================

The fill-byte change was applied, as in run encap_pipe_eco-r1, to a copy of
the routed partition of run encap_pipe-r10 (``make eco-partition``, 8 threads
a stage, beside other runs): the scripted stage in place of the route stage
13 minutes, the flow's ECO stage 13, final stage, GDS and views 4, 30 minutes
in all. Its ECO stage moves no SRAM clock feed (FROZEN_CLOCK_TREE). The views
were written again at commit 0123175 (anchored tables); nothing else changed.

Sign-off from the patched tree (``make eco-signoff SIGNOFF="signoff run
--record" SIGNOFF_BARS=``, 4 cores, 38 minutes)::

    SIGNOFF PASS encap_pipe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

A run before it without ``--record`` failed on ``record`` alone, since the
recorded figures were still run encap_pipe_eco-r1's (cell area 3,900.7 um2,
setup +140.1 ps). Its rows now replace them in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - encap_pipe_eco-r1 (release 1.0)
     - encap_pipe-r10
     - encap_pipe_eco-r2
   * - Cell area
     - 3,900.73 um2
     - 3,667.35 um2
     - 3,722.14 um2 (1.0149 of r10, goal 1.03)
   * - Placed cells
     - 33,646
     - 30,810
     - 30,924
   * - Hold cells (scripts/hold_buffers.py)
     - not counted
     - 682
     - 686 (406 input-port paths, 267 register to register, 13 scan input)
   * - Setup at SS
     - +140.1 ps
     - +70.6 ps
     - +83.5 ps (``core_rst_n`` to ``lookup_valid``)
   * - Hold at FF
     - +11.2 ps
     - +5.8 ps
     - +10.3 ps (``u_input.write_select[0]`` to ``u_profile0.we``, func and shift modes)
   * - Total power
     - 24.93 mW
     - 24.75 mW
     - 24.80 mW
   * - IR drop
     - not recorded here
     - not recorded here
     - 0.37%

The stage added 1,138 cells and removed 1,024, and routed 1,302 nets again.
Worst-path excerpts: runs/encap_pipe/encap_pipe_eco-r2-*.txt.
