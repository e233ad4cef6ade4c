encap_pipe_eco-r1: the fill-byte ECO on the routed partition of run r8
======================================================================

The fill-byte change (specification, section Fill byte (ECO)) was applied to
a copy of the routed partition of run encap_pipe-r8 by the scripted stage
flow/encap_pipe/eco_fill.tcl, followed by the flow's ECO and final stages
(``make eco-partition``, 4 threads, 47 min 29 s). The stage finds the 512
header data and 64 mask output chains and profile macro 0's spare read pins
230 to 237 by query, adds the 16 fill registers on the scan chain beside the
registers they sit with, replaces the 512 output inverters by OAI21 gates,
legalizes with every other cell locked and reroutes incrementally.

A first version filled and extracted inside the stage and failed sign-off on
``electrical``: 15 pins over the 0.32 ns slew limit, worst 0.377 ns at
``u_crossbar.g_lane[2].u_lane.mask$_DFF_P_/SI``, two of them on baseline scan
nets that coupling to the new wires had loaded by some 4 fF. The stage now
stands in for the route stage, so that the flow's ECO stage repairs on
extracted wires (10 buffers on 8 nets, 1 hold buffer) before the fill.

Sign-off from the patched tree (``signoff run signoff/encap_pipe_eco.toml -D
eco=... -j 4 --record``, the lock compared from the checkout)::

    SIGNOFF PASS encap_pipe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - encap_pipe-r8
     - ECO
   * - Cell area
     - 3,846.10 um2
     - 3,900.73 um2 (1.0142, goal 1.03)
   * - Placed cells
     - 33,533
     - 33,646
   * - Setup at SS
     - +83.5 ps
     - +140.1 ps
   * - Hold at FF
     - +11.7 ps
     - +11.2 ps
   * - DRC and router markers
     - 0 and 0
     - 0 and 0
   * - Power, IR drop
     - 24.87 mW, 0.395%
     - 24.93 mW, 0.395%

The [frozen] table holds ports, clock tree, pins, pin order and outline; no
start cell moved and 1,330 nets were rerouted. The 16 fill registers (new
sinks) and the 512 header registers (renamed to the patched RTL's names) are
excepted from the clock tree, with that reason. Scan shift passes on the ECO
netlist (547, 563, 547, 546 flops). Not done: the top re-signed with the ECO's
views and flat timing on the ECO build.
