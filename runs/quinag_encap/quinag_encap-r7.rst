quinag_encap-r7: trunk and strip trees by script, stopped at global routing
==========================================================================

The top was rebuilt from its floorplan at commit e685311 (with the scan fix
of e24e904 from the tree stage on) on the partition views of run
encap_pipe-r8. The run brings in the clock structure of the specification,
section Clock trees, the port registers placed at their pins, the new grid
cut pitch and the constraints of commit 684c403.

Placement, with ideal clocks, gave +5.9 ps of setup at SS. The first tree
stage stopped on a scan chain cut short: placement repair had put four
buffers on some scan hops between the strips, and the search for the next
scan input went only three deep, so chains 17 to 22 were restitched with 476,
126, 30, 370, 26 and 537 flops. The search now goes ten deep, and a chain that
does not reach its scan_out buffer stops the stage (commit e24e904).

Tree stage, from ``cts_groups.rpt`` (quinag_encap-r7-cts-groups.txt)::

    slow sites 733.6 ps (pins plus insertion 259.4 ps)
    slow north2_plain 30 registers 746.1 ps, +12.5 ps against the sites
    slow axi_west_plain 107 registers 716.0 ps, -17.7 ps against the sites
    fast sites 460.1 ps (pins plus insertion 158.4 ps)
    fast west_plain 170 registers 478.8 ps, +18.6 ps against the sites

Every register group lies within 18.6 ps of the sites at SS and FF, and the
four sites within 8 ps of each other. The AXI half of the handshake is 28.5
ps ahead of the core half at SS and 30.9 ps at FF, so it follows the core
tree across corners. The shared SRAMs are advanced 86.6 to 111.4 ps at SS and
90.6 to 101.4 ps at FF. Setup after repair was +4.9 ps at SS, hold +8.4 ps at
FF. Hold repair met 1,613 endpoints with 3,300 buffers, almost all between
the partitions' header outputs and the header registers, where 10% of OCV on
some 300 ps of clock path that the two ends do not share outweighs the
partitions' 26 ps output budget.

Global routing overflowed nowhere, but setup fell to -265.5 ps at SS before
repair and -123.7 ps after it, every miss from the retimed core reset
(quinag_encap-r7-setup-gr-SS.txt)::

    831.7 ^ core_rst_retimed_n$_DFF_P_/CLK
    937.4 v core_rst_retimed_n$_DFF_P_/QN
   1861.5 v u_site3.pending$_SDFFE_PP0P_/D
   -120.4   slack (VIOLATED)

The placer had put the register beside site 0, and its fan-out to the far
site took 1,030 ps of buffered wire, more than the period. The run was stopped
in detailed routing. The register is now fixed above the middle of the
partition row before global placement (commit cd8830c), and run r8 starts
from global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Note
   * - place
     - +5.9 ps
     - -0.2 ps
     - ideal clocks
   * - cts
     - +4.9 ps
     - +8.4 ps
     - 3,300 hold buffers
   * - global_route
     - -123.7 ps
     - -3.4 ps
     - no overflow; reset fan-out
