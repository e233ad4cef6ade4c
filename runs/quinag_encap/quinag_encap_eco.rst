quinag_encap_eco: the top with the fill-byte partition
======================================================

The ECO top is the baseline top's routed layout with the changed partition
(run encap_pipe_eco-r1) and a scripted hold repair
(flow/quinag_encap/eco_hold.tcl, ``make eco-top``), 8 threads. Try r3 is the
one that stands; its sign-off is under r4.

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


r3: the round 7 top's final database (run quinag_encap-r11, commit 271f478)
with the changed partition's abstract swapped in (commit 463f263,
flow/quinag_encap/eco_abstract.py). The script reads the changed LEF into
the database as a library of its own, checks that its outline and 904 pins
equal the baseline abstract's, swaps the four sites to it, removes the
baseline master, and checks the written database against the LEF read on its
own (19,314 obstruction shapes before, 19,461 after). The pin ``core_clk``
keeps the clock use that the baseline database gives it (the LEF says
SIGNAL). The stage then repairs hold against flat timing as in r2:

- flat timing with the ECO partition read -15.0 ps at FF before the repair
  (hdr3_data[96] of the top, from u_pipe3), and 34 top registers under 4 ps,
  with gaps to the top's view-based timing of 28.1 to 138.7 ps;
- the repair added 268 cells (hold buffers named as such: 4,514 in the
  baseline, 4,782 here) and routed 338 nets again. It reported that it could
  not meet every hold check within its margin: its worst, -38.4 ps, is the
  scan input of hdr1_data[248], because the gap is set as hold uncertainty
  on the register's clock pin and so also tightens its scan-input path, which
  view-based and flat timing read alike. The view-based report at the end of
  the stage (-40.4 ps at FF) still carries those uncertainties;
- the incremental detailed route went from 110 violations after its first
  iteration to 0 at its sixth (stubborn tiles), where r2 had stopped at 23.
  So the 23 markers of r2 came with the DEF round trip, not with the changed
  abstract; which part of the round trip lost what was not traced.

``make flat-timing-eco`` (ECO partition encap_pipe_eco-r1 in this top):
FLAT TIMING PASS in all four sessions. func at FF: hold +4.3, +4.6, +5.1 and
+4.1 ps at u_pipe0 to u_pipe3, +4.1 ps overall, setup +234.9 ps; func at SS:
setup +9.2 ps, hold +19.2 ps; shift at FF: hold +9.8 ps; shift at SS: setup
+3,849.9 ps, hold +33.6 ps (reports in build/h6/eco/flat, not committed).

``make eco-top-signoff`` with ``--record`` (commit e0fefae,
build/h6/eco/quinag_encap-signoff): SIGNOFF FAIL, 28 checks passed, on
levels alone: "no run of its own has judged this GDS". The ECO partition's
run had named its build by an absolute path, and a sign-off run records an
input's hash only under a path inside the project, so its report held no
hash of the partition GDS. macros now passes, and so do frozen, slack,
clocks, ir, drc, lvs, routing and gatesim. Since commit 5f6f53c the patched
tree names the ECO build through links inside it (``make eco-tree``).

r4: the sign-off of r3's layout again, after the ECO partition's sign-off
was run again from the patched tree with in-project paths (commit 5f6f53c,
``make eco-signoff``, build/h6/eco/signoff: SIGNOFF PASS, 28 checks passed,
its report now holding the hash of the partition GDS; the figures it
recorded equal the committed encap_pipe_eco rows of runs/signoff.csv).

``make eco-top-signoff`` with ``--record`` (build/h6/eco/quinag_encap-signoff):
**SIGNOFF PASS**, 29 checks passed; lock, antenna, rebuilt, faults and record
not applicable (record: the 19 figures were written, and are the
quinag_encap_eco rows of runs/signoff.csv).

- levels: build/eco/signoff/report.json (the ECO partition's run) says PASS.
- macros: 0 differences between the partition LEF and the layout's abstract.
- frozen against the baseline top's final database: 0 changes of ports,
  clock tree, pins, pin order and outline.
- setup +9.2 ps at SS in func (queue_row[207] to pipe2_wr_data[15]),
  +3,836.5 ps in shift; hold +9.8 ps at FF (s_axi_awaddr[4] to
  u_axi_port.write_address[4]) and +25.5 ps at SS in both modes.
- port register skew 47.0 ps at SS, 31.6 ps at TT, 23.5 ps at FF (func);
  clock slew at most 43.8 ps.
- IR drop 1.23% (VDD) and 1.14% (VSS) at 117.69 mW.
- routing: 0 rule violations, shorts or opens; DRC and LVS pass.
- 22,468 placed cells at the top, 116,081 at both levels.

Flat timing of this layout with the ECO partition is the r3 figure above:
FLAT TIMING PASS, +4.1 ps of hold at FF in func mode.

Excerpts: quinag_encap_eco-r3-eco-stage.txt (abstract swap, repair and
router iterations), quinag_encap_eco-r3-flat-hold-gaps.txt,
quinag_encap_eco-r3-flat-func-FF.txt, quinag_encap_eco-r4-signoff.txt and the
picture quinag_encap_eco-r3-final.png.
