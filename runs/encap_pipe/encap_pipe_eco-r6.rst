encap_pipe_eco-r6: run eco-r5's layout with views for outputs launched by more than one register
=================================================================================================

The layout, GDS and parasitics of run encap_pipe_eco-r5, with the views stage
of commit 8fb97f0 (flow/views.tcl). Only the views changed.

Cause
-----

``make view-hold-eco`` on the ECO top quinag_encap_eco-r7 (run r16 with
eco-r5) failed at SS: 168 of the 2,048 header data output paths read hold
better through eco-r5's views than flat timing by more than 0.05 ps, up to
0.43 ps (``hdr2_data[237]``). At FF every output read 0.58 to 1.50 ps worse,
none better.

The fill-byte ECO drives each header data output through an OAI21 from three
registers: the output's data register (input B), a fill register and a mask
register (inputs A1 and A2, each through a shared slew buffer). In the ECO
top, the flat hold path to ``hdr2_data[237]`` starts at
``u_output.header_fill[5]`` and reaches the OAI21 through ``load_slew11627``
(a ``BUFx3`` with seven loads), while the late arc of the view comes from
another path. The views stage built each output's early table by moving the
late table by the early path's gain at no load, so the early delay took the
late path's growth with the load. Split by the register that starts the
flat path (paths read at SS, with the early delays not shortened):

.. list-table::
   :header-rows: 1

   * - Flat path starts at
     - Paths
     - View less flat, eco-r5's views
     - View less flat, eco-r6's views
   * - the data register
     - 1,656
     - -0.27 to +1.05 ps
     - -1.46 to +0.21 ps
   * - a fill register
     - 200
     - +0.31 to +1.13 ps
     - -0.49 to +0.17 ps
   * - a mask register
     - 192
     - +0.12 to +0.92 ps
     - -0.67 to +0.17 ps

The middle column is eco-r5's view with its 0.7 ps shortening added back;
the right column is a first form of the mend that built the whole early
table from arrivals measured at each load (``set_load`` on the port). It
moved the fill and mask paths into place but spread the data paths wider.
The cause of that spread: OpenSTA drops a port net's wire capacitance once a
load is set on the port. With ``hdr_data[387]``, ``report_net`` gave
0.3474 fF of wire capacitance before ``set_load 1.8`` and 0 after, and the
output buffer's slew at 1.8 fF read 16.0 ps in the partition against
18.2 ps flat, where the buffer drives 2.15 fF.

Mend
----

For an output launched by more than one register (``get_fanin
-startpoints_only``), the views stage measures, at each load of the table's
index, the early and the late arrival and slew at the port, with the load set
on top of the port net's own wire capacitance (read from the extracted
parasitics). The early less the late growth from the wire alone is added to
the early delays and slews, which stay no later than the late ones. Other
outputs keep the late table moved by the early gain at no load.

``make eco-partition`` at commit 8fb97f0, 06:49 to 06:57 UTC on 2026-12-27
(8 threads a stage): the baseline partition's views stage ran again (its
inputs' hash had changed) and found no output launched by more than one
register; its three Liberty views, insertion files, LEF and Verilog are byte
for byte those of run encap_pipe-r14. The ECO partition's views stage found
512 such outputs (the header data outputs) at each corner. No other stage
ran. The top's views stage (run quinag_encap-r16) ran again inside ``make
eco-top`` and also found none; its views, written again by hand with the
script of commit 7dee5a7 from the same database, are byte for byte the
same.

Views against flat timing
-------------------------

``make view-hold FLAT_PIPE=build/eco/encap_pipe
FLAT_TOP=build/eco/quinag_encap`` with these views, in the netlist and
parasitics of the ECO top quinag_encap_eco-r7 (whose layout was made on
eco-r5's views), run by hand before the build at the same code: VIEW HOLD
PASS at both corners. Every partition output reads hold 0.69 to 1.49 ps worse
through the views than flat at FF and 0.02 to 1.03 ps worse at SS, none
better. The most worse outputs are a data path (``hdr0_data[508]`` at FF,
``hdr2_data[503]`` at SS) and ``hdr_valid`` of ``u_pipe0`` at SS (0.93 ps),
the least worse the single-register ``hdr_mask`` outputs at SS (0.02 to
0.09 ps).
