quinag_encap_eco: the top with the fill-byte partition
======================================================

The ECO top is the baseline top's routed layout with the changed partition
(run encap_pipe_eco-r1) and a scripted hold repair
(flow/quinag_encap/eco_hold.tcl, ``make eco-top``), 8 threads. It is not
signed off.

r1: a copy of the round 6 database of run quinag_encap-r11 (commit dbf7c1c),
with 4 ps more hold uncertainty at the header registers. The top with the
changed views found 3 endpoints and added 3 buffers; the incremental route
ended with no violation. ``make flat-timing-eco`` read func at FF -15.0 ps
(u_pipe3), -12.6 ps (u_pipe0), -9.8 ps (u_pipe2) and -7.8 ps (u_pipe1) on the
header paths; func at SS +2.0 ps, shift +9.8 ps at FF and +33.6 ps at SS.
``make eco-top-signoff`` (build/h6/eco/quinag_encap-signoff): SIGNOFF FAIL, 27
checks passed, on three: macros (the database carries the baseline
partition's abstract, which differs from the changed LEF in 9 layers'
obstructions), levels (the run found no sign-off of the changed partition's
GDS; the top's configuration now names it with ``pipe_report``) and record
(runs/signoff.csv had no row for quinag_encap_eco).

r2: the round 7 top (commit 271f478) read from its DEF with the changed
partition's LEF (commit f5ab5ba), repaired against flat timing
(flow/quinag_encap/flat_hold.tcl): 34 registers under 4 ps, their gaps to
the top's view-based timing up to 138.7 ps (the ECO view reads a header
output's early arrival from the fill-byte register's late path), and 328
buffers. The first run was killed when the machine ran out of memory. In
the second the detailed router went from 137 violations to 23 M1 and M2
spacing violations and stopped improving there; it was stopped by hand in
its stubborn-tiles iterations. A third run that also rerouted the 125 nets
with M1 or M2 wires within 0.2 um of a partition stopped at the same 23 and
was stopped by hand too; that change was not kept.

A diagnostic run of the same stage with four router iterations (a copy of
the script under the build folder, not committed) wrote the 23 markers.
Each is a metal spacing violation (20 on M2, 3 on M1) between a clock net
and a supply rail (20), a clock gate's pin (2) or a signal net (1): the gated clocks of the sites,
header units and broadcast queue (for example u_site1.data_clk_north0 at
(173.65, 214.34) um against VSS). None lies at a partition. These nets
carry the tree's non-default rule (CTS_NDR_0, double spacing; 40 nets in
the DEF). The round 7 database routed with none of them, so the DEF round
trip, not the changed abstract, is where to look next.

