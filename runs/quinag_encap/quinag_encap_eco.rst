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
was stopped by hand too; that change was not kept. Where the 23 markers lie is not known: the router writes them at
its end.
