encap_pipe-r13: pins on the rows' span, stopped
===============================================

Run r12 left the outputs whose pins stand over a record bank with their
buffers 6 to 11 um away, and these read furthest from flat timing through
the view. Run r13 spread both edges' pins along the longest run of core row
at the edge, west of the banks (north 309 pins every 5 M5 tracks from x =
8.124 to 82.044 um, south 593 every 3 from 2.460 to 87.708 um), with run
r12's buffer move. Whole flow from the pins stage, 16:10 UTC on 2026-12-26,
8 threads a stage.

Global placement read setup -687.2 ps at SS (r11 and r12: +277.4 ps), the
crossbar's lane selects to the header registers spread over the partition;
resizing ended at +0.3 ps after 1,984 buffers on 900 slew misses (r11: 42 on
one). In the tree stage the scan-chain reorder stopped with "scan chain broken
after 38 flops at net _02109_": resizing had put a buffer (``rebuffer13095``)
between a flop's QN and the next flop's scan input, and the reorder walks
chains from flop to flop only. Stopped there.

Global placement alone was then run in two scratch folders from r13's
floorplan: with the south pins as in r13 and the north pins as in r11, it
read -1,226.3 ps (-249.2 ps after resizing, 1,885 slew misses); with the scan
pins moved to the west end of the north edge as well, +272.9 ps (+277.3 ps
after resizing, one slew miss). Run r14 takes the second.
