# Quinag-ENCAP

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

![encap_pipe, routed (run encap_pipe-r5)](runs/encap_pipe/encap_pipe-r5-final.png)

The routed partition (runs encap_pipe-r5 to r7, one layout): the two profile
macros on the west edge, the four record banks on the east edge and the
crossbar between them. The routed top is in
runs/quinag_encap/quinag_encap-r6-final.png.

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

The partition's figures come from run encap_pipe-r7, the sign-off of the
layout of r5 and r6 with the RTL of commit b21c0d3
(`signoff run signoff/encap_pipe.toml --record`). The top's come from run
quinag_encap-r4 (placement), run quinag_encap-r5 (routed, commit 44e4464) and
run quinag_encap-r6 (its ECO again with SRAM feeds kept near their SRAM,
commit 7275da5, `signoff run signoff/quinag_encap.toml --record`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 record per cycle per pipe | 1.0 (lowest of the four pipes) | bench `workload` |
| Latency | fixed, at most 10 cycles | 7 cycles, minimum and maximum | bench `workload` |
| Partition setup, SS, 1.0 ns | slack 0 or more | +154.8 ps | encap_pipe-r7 |
| Partition hold, FF | slack 0 or more | +8.3 ps | encap_pipe-r7 |
| Partition cells | about 28,000 | 26,141 synthesized, 33,925 placed | encap_pipe-r7 |
| Partition layers | M1 to M6 | signals on M2 to M6, power pins on M6, no DRC or router marker | encap_pipe-r7 |
| Partition IR drop | 1.0% of the 2.5% | 0.40% at 24.8 mW | encap_pipe-r7 |
| SRAM power | 3 mW each | 3 mW each with `macro_mw` at both levels (partition 3.00 to 3.03 mW) | encap_pipe-r7, quinag_encap-r6 |
| SLVT share | at most 28% per level | 0% at both levels | encap_pipe-r7, quinag_encap-r5 |
| Scan chains | at most 1,000 flops, one clock each | partition 547, 547, 547, 546; top 573 (x6), 568, 107 (`axi_clk`) | encap_pipe-r7, quinag_encap-r5 |
| Scan shift on the final netlists | every chain | 4 partition chains and 24 top chains flushed | `make scan-shift`, quinag_encap-r6 |
| Top outline | about 2.2 wide per 1 high | 582.336 x 264.600 um (2.20) | quinag_encap-r5 |
| Channels between sites | at most 12 um | 11.66 um | quinag_encap-r5 |
| Monitor keep-out | no cells, no M1 to M7 wires | no cells, blockages on M1 to M7 | quinag_encap-r5 |
| Top setup, SS, placed | within about 5% of the period | -8.0 ps | quinag_encap-r4 |
| Top setup, routed | slack 0 or more | func -15.0 ps at SS, shift -657.5 ps at SS | quinag_encap-r6 |
| Top hold, routed | slack 0 or more | -27.5 ps at FF on 98 endpoints (-321.4 ps in r5, at one shadow SRAM) | quinag_encap-r6 |
| Top routing | M1 to M7, no violation | no router marker; 43,554 DRC markers, all V6 spacing | quinag_encap-r6 |
| Top IR drop | 1.5% of the 2.5% | 1.05% at 117.6 mW | quinag_encap-r6 |
| Flat timing, both levels | met at all four sites | not met: setup -26.7 ps at SS, hold -73.6 ps at SS and -54.1 ps at FF | `make flat-timing`, quinag_encap-r6 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | encap_pipe-r7, quinag_encap-r6 |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20 with the bench of commit 93f473a (29 in r7); top 29 and 20 | encap_pipe-r7, quinag_encap-r6 |
| Sign-off | SIGNOFF PASS at every level | partition PASS, top OPEN (FAIL in r5) | encap_pipe-r7, quinag_encap-r6 |

## Status

The design is not signed off. The partition passes `signoff` whole (run
encap_pipe-r7). The top has a routed layout and GDS (runs quinag_encap-r5 and
r6). The whole sign-off of r5 ended SIGNOFF FAIL, sixteen checks failing only
on rows of signoff/pending that still described the unrouted top. Those rows
are gone, and the misses of r6 stand there with their figures and causes
(run r6: SIGNOFF OPEN, 24 checks passed). The main ones are:

- The core tree is built from one root across the die, so registers on the
  west edge are clocked about 200 ps later than those by the sites. The
  broadcast path to the pipe write-data registers misses setup by 15.0 ps,
  port register skew is 100.9 ps against 50 ps, and flat timing misses hold
  at the site boundaries by up to 73.6 ps.
- Shift mode: the AXI reset and scan output budgets assume the AXI period of
  func mode and fail by up to 657.5 ps. The func constraints also give the
  scan inputs delays that no budget states.
- DRC at the top: 43,119 V6 spacing markers in the grid's via arrays. The M6
  to M7 connections need a wider cut pitch, which rebuilds the top from its
  grid.
- Three shared SRAMs and one partition record bank have their clocks outside
  the planned advance (about 37 ps at FF against 45 ps), with hold met at
  their inputs.
- A mutant of a spare profile bit (bits 237:230, reserved for the planned
  fill byte) survives at the top, since no output reads it until the planned
  change.
- The planned change of the fill rule has not been started.

`.ci/run` passed at commit 7275da5 from a fresh clone with an empty HOME in
13 min 27 s, two make jobs of three threads each beside other runs.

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

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels,
the partition's flow through global placement, `signoff run --early` at both
levels, the floorplan check and pytest. Every result goes to `build/`, which
may be a link to a cache folder. A stage runs again only when the content of
its inputs or settings changes.
