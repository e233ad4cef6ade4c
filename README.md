# Quinag-ENCAP

![quinag_encap, routed (run quinag_encap-r10)](runs/quinag_encap/quinag_encap-r10-final.png)

The routed top of run quinag_encap-r10: the four partition sites in a row with
12 um channels between them, the west region with the four shared SRAMs, and
the monitor keep-out on the north edge above site 2. The routed partition of
run encap_pipe-r7 is in runs/encap_pipe/encap_pipe-r7-final.png.

Quinag-ENCAP is the compressed encapsulation-entry decoder for four egress
pipes of a switch ASIC, built in ASAP7 for a 1.0 GHz core clock. Each pipe
sends a record pointer (valid, update-slot flag, 10-bit granule address, 2-bit
granule count, 16-bit tag) and receives, exactly seven core cycles later, a
512-bit header image, its 64-bit byte-valid mask and the tag, at one record per
cycle.

The design has two levels. The partition `encap_pipe` serves one pipe with four
256x64 record banks, two 64x256 profile macros and a 64-lane expansion
crossbar. It is hardened once and placed four times (`u_pipe0` to `u_pipe3`,
unmirrored). The top `quinag_encap` holds the AXI4-Lite register port, the
slab allocator, the write broadcast, the readback shadows and the registered
pipe ports.

The specification, the interface, the integration notes and the design review
are in doc/. Run records are in runs/, with one line for each run in
runs/runs.csv.

## RTL freeze

The RTL is frozen at commit b21c0d3. A later change of rtl/ needs a reason
from a report, a review or a failing test, named in its commit. The outlines
that the frozen RTL gives, as measured by `signoff` (runs encap_pipe-r7 and
quinag_encap-r5):

| Level | Die | Core | Utilization |
|---|---|---|---|
| `encap_pipe` | 110.592 x 176.040 um, 19,468.6 um2 | 110.592 x 173.880 um, 19,229.7 um2 | 46.5% at the floorplan, 51.2% routed |
| `quinag_encap` | 582.336 x 264.600 um, 154,086.1 um2 | 580.176 x 262.440 um, 152,261.4 um2 | 57.6% of the top's own rows, routed |

## Targets and results

The partition's figures come from run encap_pipe-r8 (commit 4783e9f,
`signoff run signoff/encap_pipe.toml --record`), the fill-byte ECO's from
its sign-off on that layout (commit cdb6d64). The top's routed figures come
from run quinag_encap-r10 (commit 206fedf, `signoff run signoff/quinag_encap.toml --record`). Runs r7 to r9 of the top
brought in the clock structure by script, the new grid and constraints and
stopped at global routing, and run r10 was routed to GDS and signed off
(SIGNOFF OPEN once the stale pending rows are removed).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 record per cycle per pipe | 1.0 (lowest of the four pipes) | bench `workload` |
| Latency | fixed, at most 10 cycles | 7 cycles, minimum and maximum | bench `workload` |
| Partition setup, SS, 1.0 ns | slack 0 or more | +83.5 ps | encap_pipe-r8 |
| Partition hold, FF | slack 0 or more | +11.7 ps | encap_pipe-r8 |
| Partition cells | about 28,000 | 26,141 synthesized, 33,533 placed (3,394 hold buffers) | encap_pipe-r8 |
| Partition layers | M1 to M6 | signals on M2 to M6, power pins on M6, no DRC or router marker | encap_pipe-r8 |
| Partition IR drop | 1.0% of the 2.5% | 0.40% at 24.9 mW | encap_pipe-r8 |
| Partition port register skew | within 50 ps | 29.2 ps | encap_pipe-r8 |
| ECO cell area | at most 1.03 times the baseline | 1.0142 (3,900.73 against 3,846.10 um2) | ECO on encap_pipe-r8 |
| ECO timing | slack 0 or more | setup +140.1 ps at SS, hold +11.2 ps at FF | ECO on encap_pipe-r8 |
| SRAM clock advance | 70 to 120 ps at SS, 35 ps or more at FF | partition 81.6 to 96.2 ps at SS, 41.5 to 58.5 ps at FF | encap_pipe-r8 |
| SRAM power | 3 mW each | 3 mW each with `macro_mw` at both levels | encap_pipe-r8, quinag_encap-r6 |
| SLVT share | at most 28% per level | 0% at both levels | encap_pipe-r8, quinag_encap-r6 |
| Scan chains | at most 1,000 flops, one clock each | partition 547, 547, 547, 546; top 573 (x6), 568, 107 (`axi_clk`) | encap_pipe-r8, quinag_encap-r6 |
| Top outline | about 2.2 wide per 1 high, at most 155,600 um2 | 582.336 x 264.600 um (2.20), 154,086.1 um2 | quinag_encap-r6 |
| Channels between sites | at most 12 um | 11.66 um | quinag_encap-r6 |
| Monitor keep-out | no cells, no M1 to M7 wires | no cells, blockages on M1 to M7 | quinag_encap-r6 |
| Top register groups against the sites | within 20 ps at SS and FF | within 14 ps at the tree stage; routed: 17 of 38 groups outside, south strip up to -57.5 ps at SS | quinag_encap-r10, `make clock-groups` |
| Top setup and hold, routed (flow's report) | slack 0 or more | setup +7.9 ps at SS, hold +2.6 ps at SS and +10.0 ps at FF (global routing: -18.9 ps; r7 to r9: -123.7, -63.3, -68.5 ps) | quinag_encap-r10 |
| Top setup, routed, sign-off | slack 0 or more | func +7.9 ps at SS, shift +3,857 ps at SS (r6: -15.0 and -657.5 ps) | quinag_encap-r10 |
| Top hold, routed, sign-off | slack 0 or more | +2.6 ps at SS, +9.9 ps at FF in both modes (r6: -27.5 ps at FF) | quinag_encap-r10 |
| Top hold buffers | fewer | 3,976 (r6: 8,505) | quinag_encap-r10 |
| Top SRAM clock advance, routed | 70 to 120 ps at SS, 35 ps or more at FF | 8.7 to 56.7 ps at SS, 44.8 to 68.0 ps at FF | quinag_encap-r10 |
| Top routing | M1 to M7, no violation | no router marker, DRC passes (r6: 43,554 V6 spacing markers) | quinag_encap-r10 |
| Top IR drop | 1.5% of the 2.5% | 1.14% at 117.3 mW | quinag_encap-r10 |
| Flat timing, both levels | met at all four sites | met: sites +62.5 ps setup at SS, +11.7 ps hold at FF; whole design +7.9 ps and +2.6 ps; 0 partially annotated drivers | `make flat-timing` on quinag_encap-r10 and encap_pipe-r8 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | encap_pipe-r8, quinag_encap-r6 |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20; top 29 and 20 (30 and 20 with the fill-byte patch) | encap_pipe-r8, quinag_encap-r6, `make eco-function` |
| Sign-off | SIGNOFF PASS at every level | partition PASS; ECO partition PASS; top OPEN (clocks, electrical) | encap_pipe-r8, encap_pipe_eco-r1, quinag_encap-r10 |

## Status

The design is not signed off. The partition passes `signoff` whole (run
encap_pipe-r8), with minimum port budgets that cover the skew allowed between
levels and scan chains ordered by clock leaf. The fill-byte ECO has been
applied to that layout as a scripted stage and passes `signoff` whole from
the patched tree (run encap_pipe_eco-r1). The top's whole sign-off of run
r10 ended SIGNOFF FAIL only on three pending rows that nothing failed under
any more (slack, sdc, DRC), which are now removed; its open misses stand in
signoff/pending.

Since r6 the top has a clock structure by script (specification, section
Clock trees), port registers placed at their pins, the grid's cut pitch for
V6, shift budgets from each mode's clock ratio and the retimed reset in the
middle of the north strip. Runs r7 to r9 stopped at global routing on causes
that each following run removed (reset fan-out, an undersized clock gate, a
gate whose tree spanned two regions). Run r10 was routed to GDS with +7.9 ps
of setup at SS and no router marker, and flat timing passes on it at all four
sites. Its register groups and SRAM clocks were balanced on placement
estimates and drift on the routed wires (south strip up to 57.5 ps early,
shadow SRAMs advanced only 8.7 ps at SS). The whole sign-off of r10 (`signoff run signoff/quinag_encap.toml --record`)
passes slack in both modes, sdc and DRC; it leaves clocks (port register skew
51.8 ps against 50 ps, clock slew 98.6 ps at TT on 8 pins) and electrical
(0.493 ns on the scan enables of the clock gate copies) open in
signoff/pending.

Open:

- The top's clocks and electrical checks (run r10, signoff/pending).
- The clock-group check fails on r10's routed wires: the pads need sizing on
  global-route or extracted parasitics, and the SRAM branches likewise.
- The top's hold buffers: 3,300 to 3,505 at the tree stage in r7 to r10,
  almost all between the partitions' header outputs and the header registers,
  where OCV on the unshared clock path outweighs the partitions' 26 ps budget.
- The ECO's top-level sign-off with the changed partition views, flat timing
  on the ECO build, `make handoff` and release 1.0 are not done.

`.ci/run` passed at commit 6b3acd6 from a fresh clone with an empty HOME in
10 min 30 s, two make jobs of three threads each.

## Tools

| Tool | Used for |
|---|---|
| `signoff` | the sign-off of both levels (required); only SIGNOFF PASS counts as signed off |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, placement, clock trees, routing, views, flat timing |
| KLayout | GDS streaming and layout pictures |
| Verilator 5 | the testbench and the scan shift simulation |
| Icarus Verilog | the four-state simulation |
| Python 3 with pytest | the reference model and the project's own checks |

The ASAP7 platform and its fakeram macros are read from
`$FLOW_HOME/platforms/asap7`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command, run by `.ci/run` |
| `make flow-encap_pipe` | the partition to GDS and its hand-off views |
| `make handoff` | both levels to GDS and their views |
| `make signoff` | both levels from a clean checkout, `signoff` at both levels and the project's own checks |
| `make eco-function` | the fill-byte patch applied to a copy of the tree, with its bench and mutants |
| `make eco-partition` | the fill-byte ECO on the routed partition, its GDS and views |
| `make eco-signoff` | the ECO's sign-off, run from the patched copy |
| `make clock-groups` | the top's register groups against the sites' registers at SS and FF |

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels,
the partition's flow through global placement, `signoff run --early` at both
levels, the floorplan check and pytest. Every result goes to `build/`, which
may be a link to a cache folder. A stage runs again only when the content of
its inputs or settings changes.
