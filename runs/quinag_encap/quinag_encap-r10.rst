quinag_encap-r10: the new clock structure routed to GDS
=======================================================

Run r10 started from the tree stage at commit 385ee39 (the clock gates split
by region) and took the route stage of commit 206fedf (twenty router passes)
on the partition views of run encap_pipe-r8, 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Note
   * - cts
     - +2.4 ps
     - +10.0 ps
     - 3,505 hold buffers, groups within 14 ps of the sites
   * - global_route
     - -18.9 ps
     - -41.0 ps
     - no overflow (7.55% of the resources used)
   * - route, extracted
     - +3.2 ps
     - -27.6 ps
     - 7 router markers after twenty passes, all M3 shorts at x 36 um
   * - final (after the ECO stage)
     - +7.9 ps
     - +10.0 ps
     - 471 hold buffers on 192 endpoints, router markers 0

The first route stage held at 14 markers for nine passes at three minutes a
pass, so the top's route stage now stops after twenty passes; the ECO
stage's routing brought the 7 left to 0 in 21 passes. The layout holds 3,976
hold buffers (r6: 8,505), 21,561 cells.

Project checks on the final netlists and parasitics (reports in runs/):

- ``make flat-timing``: FLAT TIMING PASS in func and shift at SS and FF, the
  sites at +83.5/+83.5/+83.5/+62.5 ps of setup at SS and +11.7 ps of hold at
  FF, the whole design at +7.9 ps setup (SS) and +2.6 ps hold (SS), no driver
  partially annotated (quinag_encap-r10-flat-func-SS.txt, -FF.txt).
- ``make floorplan-checks``, ``make scan-shift`` (all 28 chains) and
  ``make fourstate``: pass.
- ``make clock-groups``: fails on 17 of 38 group means. On the extracted
  wires the south strip's gated groups arrive 38 to 58 ps ahead of the sites
  at SS and 13 to 28 ps at FF, and the west region 28 to 38 ps ahead at SS
  (quinag_encap-r10-clock-groups.txt). The pads were sized on placement
  estimates, which put all groups within 14 ps; the long south feed and the
  return line come out faster once routed than the estimate said, relative
  to the sites. The groups should be balanced again on the routed wires.
- SRAM clocks on the routed wires (quinag_encap-r10-sram-clocks.txt): the
  shadows are advanced only 8.7 to 19.5 ps at SS (44.8 to 52.5 ps at FF) and
  the slab table 56.7 ps, short of the 70 ps of the restated rule, for the
  same reason: their branches from the root were sized on estimated wires.
  The ECO stage read the advance from the route stage's parasitics and moved
  no feed.
