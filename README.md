# Quinag-ENCAP

![quinag_encap, routed (run quinag_encap-r16)](runs/quinag_encap/quinag_encap-r16-final.png)

The routed top of run quinag_encap-r16 (second ECO round), the top signed
off on the current RTL and partition: the four partition sites in a row with 12 um
channels between them, the west region with the four shared SRAMs, and the
monitor keep-out on the north edge above site 2. The routed partition on
the current RTL is in runs/encap_pipe/encap_pipe-r14-final.png; release
1.0's partition and top are in runs/encap_pipe/release-1.0-final.png and
runs/quinag_encap/quinag_encap-r11-final.png.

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
from a report, a review or a failing test, named in its commit. Commit
386fb62 is such a change: two table writes lost around a core reset, which
the bench run `reset_writes` shows on the RTL before it. The outlines
that the frozen RTL gives, as measured by `signoff` (runs encap_pipe-r7 and
quinag_encap-r5):

| Level | Die | Core | Utilization |
|---|---|---|---|
| `encap_pipe` | 110.592 x 176.040 um, 19,468.6 um2 | 110.592 x 173.880 um, 19,229.7 um2 | 46.5% at the floorplan, 51.2% routed |
| `quinag_encap` | 582.336 x 264.600 um, 154,086.1 um2 | 580.176 x 262.440 um, 152,261.4 um2 | 57.6% of the top's own rows, routed |

## Targets and results

The partition's figures come from run encap_pipe-r14 (every output's buffer
at its pin, flow of commit c62c73f, `make signoff-partition` with
`--record`, record runs/encap_pipe/encap_pipe-r14.rst), and the fill-byte
ECO's from run encap_pipe_eco-r6: the layout of run eco-r5 on r14 (commit
f914307), with the views of commit 8fb97f0 (`make eco-signoff` with
`--record`, whose figures equal eco-r5's; records
runs/encap_pipe/encap_pipe_eco-r5.rst and encap_pipe_eco-r6.rst). The top's
figures come from run quinag_encap-r16, laid out on r14's views (`make
signoff-top` with `--record`, record runs/quinag_encap/quinag_encap-r16.rst),
and the ECO top's from run quinag_encap_eco-r8, r16 with eco-r6 (`make
eco-top-signoff` with `--record`, record in the same file). Rows that name
r11, r15 or eco-r3 are those runs' figures, signed off the same way. Figures in
parentheses are earlier runs' of the same level, as named: the partition's
r10 and eco-r2 and the top's r14 and eco-r5 are the layouts of release 1.1,
on the RTL before commit 386fb62.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 record per cycle per pipe | 1.0 (lowest of the four pipes) | bench `workload` |
| Latency | fixed, at most 10 cycles | 7 cycles, minimum and maximum | bench `workload` |
| Partition setup, SS, 1.0 ns | slack 0 or more | +113.4 ps, `core_rst_n` to `u_input.write_valid` (r11: +103.6 ps) | encap_pipe-r14 |
| Partition hold, FF | slack 0 or more | +4.8 ps, `ptr_tag[5]` to `lookup_tag[5]` (r11: +10.0 ps, `profile_write_data[153]` to `profile_write_data[237]`) | encap_pipe-r14 |
| Partition cells | about 28,000 | 26,182 synthesized, 30,796 placed (644 hold cells; r11: 26,182, 30,752 and 632) | encap_pipe-r14 |
| Partition layers | M1 to M6 | signals on M2 to M6, power pins on M6, no DRC or router marker | encap_pipe-r14 |
| Partition IR drop | 1.0% of the 2.5% | 0.37% at 24.75 mW (r11: 0.49%) | encap_pipe-r14 |
| Partition port register skew | within 50 ps | 27.5 ps at SS, 24.7 ps at TT, 22.8 ps at FF in func, `hdr_data[33]` (r11: 17.9 ps at SS) | encap_pipe-r14 |
| ECO cell area | at most 1.03 times the baseline | 1.0145 (3,720.54 against 3,662.63 um2; eco-r3 on r11: 1.0121) | encap_pipe_eco-r6 |
| ECO timing | slack 0 or more | setup +112.1 ps at SS, `core_rst_n` to `u_input.write_valid`; hold +9.6 ps at FF, `record_data[104]` to `record_bytes[104]` (eco-r3: +104.2 ps, +10.0 ps) | encap_pipe_eco-r6 |
| SRAM clock advance | 70 to 120 ps at SS, 35 ps or more at FF | partition 81.6 to 96.2 ps at SS, 41.5 to 58.5 ps at FF; top 86.2 to 94.1 ps at SS, 91.7 to 96.8 ps at FF (r14: 83.8 to 97.8 and 92.3 to 98.5 ps) | encap_pipe-r8, quinag_encap-r15 |
| SRAM power | 3 mW each | 3 mW each with `macro_mw` at both levels | encap_pipe-r8, quinag_encap-r11 |
| SLVT share | at most 28% per level | 0% at both levels | encap_pipe-r8, quinag_encap-r11 |
| Scan chains | at most 1,000 flops, one clock each | partition 547, 547, 547, 546; top 573 (x6), 568, 107 (`axi_clk`) | encap_pipe-r8, quinag_encap-r6 |
| Top outline | about 2.2 wide per 1 high, at most 155,600 um2 | 582.336 x 264.600 um (2.20), 154,086.1 um2 | quinag_encap-r15 |
| Channels between sites | at most 12 um | 11.66 um | quinag_encap-r15, `make floorplan-checks` |
| Monitor keep-out | no cells, no M1 to M7 wires | no cells, no pin, blockages on M1 to M7 | quinag_encap-r15, `make floorplan-checks` |
| Top register groups against the sites | within 20 ps at SS and FF | all 34 within 12.1 ps at SS and 13.6 ps at FF (r15: 16.0 and 15.3 ps) | quinag_encap-r16, `make clock-groups` |
| Top port register skew | within 50 ps | 12.6 ps at SS, 11.3 ps at TT, 19.6 ps at FF (r15: 9.7, 12.1, 20.2 ps) | quinag_encap-r16 |
| Top clock slew | at most 60 ps at TT | 35.2 ps (r15: 36.8 ps) | quinag_encap-r16 |
| Top setup, routed, sign-off | slack 0 or more | func +14.3 ps at SS, `site_sel[2]` to `pipe3_wr_data[189]` (r15: +29.9 ps); shift +3,849.3 ps at SS, `scan_in[22]` to `pipe3_ptr_tag[14]` | quinag_encap-r16 |
| Top hold, routed, sign-off | slack 0 or more | +6.05 ps at FF in both modes, `u_pipe3/hdr_data[412]` to `hdr3_data[412]`; +14.9 ps at SS (r15: +7.5 ps at FF) | quinag_encap-r16 |
| Top hold buffers | fewer | 1,398 hold cells (r15: 1,559) | quinag_encap-r16, scripts/hold_buffers.py |
| Top routing | M1 to M7, no violation | no router marker, DRC passes | quinag_encap-r16 |
| Top IR drop | 1.5% of the 2.5% | 1.14% at 116.58 mW (r15: 1.14% at 116.52 mW) | quinag_encap-r16 |
| Flat timing, both levels | met at all four sites | met: func at FF +6.8 ps hold, +221.4 ps setup; func at SS +14.3 ps setup, +14.9 ps hold; shift +10.0 ps hold at FF (r15: +6.8, +29.9, +7.5 ps) | `make flat-timing` on quinag_encap-r16 and encap_pipe-r14 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (partition 78 lines and 21 branches, top 387 and 189) | encap_pipe-r14, quinag_encap-r15 |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 and 20; top 29 and 20 (30 and 20 with the fill-byte patch); the top's survivor is the spare profile bit `u_pipe0.u_input.write_data[231]` stuck at 0, which no output shows | encap_pipe-r14, quinag_encap-r15, quinag_encap_eco-r6 |
| ECO top timing | slack 0 or more, flat timing met at all four sites | sign-off setup +14.2 ps at SS, `site_sel[2]` to `pipe3_wr_data[189]`; hold +8.4 ps at FF, `u_pipe3/hdr_data[45]` to `hdr3_data[45]`; flat func at FF +8.1 ps hold (-0.7 ps before its repair), func at SS +14.2 ps setup, shift +10.0 ps hold at FF (eco-r6 on r15: +29.4, +8.1, +10.7 ps) | quinag_encap_eco-r8, `make flat-timing-eco` |
| ECO top layout | baseline's outline, pins, clock tree kept | frozen: 0 changes; 37 hold buffers added (eco-r6 on r15: 18 cells); no router marker, DRC and LVS pass; IR drop 1.14% at 116.80 mW | quinag_encap_eco-r8 |
| Subsystem hold cells and cell area (release 1.1 goals) | at most half of release 1.0's hold buffers, at most 0.97 times its cell area | baseline 3,974 hold cells (0.220 of 18,090), 17,420.08 um2 (0.948); ECO 4,047 (0.220 of 18,362), 17,655.51 um2 (0.949) (r15 and eco-r6: 4,087 and 4,121) | `make subsystem-goals` on encap_pipe-r14, quinag_encap-r16, encap_pipe_eco-r6, quinag_encap_eco-r8 |
| Sign-off | SIGNOFF PASS at every level, and every check of the project's own passing | met on the current layouts, built step by step across sessions: the partition r14, its ECO eco-r6, the top r16 and the ECO top eco-r8 give SIGNOFF PASS with `--record` (28, 28, 29 and 29 checks), and `make flat-timing`, `make flat-timing-eco`, `make view-hold`, `make view-hold-eco`, `make clock-groups`, `make scan-shift`, `make floorplan-checks`, `make fourstate` and `make subsystem-goals` pass on them. No release has been built on the mended RTL; release 1.1 is not signed off (`make view-hold` fails in it, and its RTL loses table writes around a core reset) | encap_pipe-r14, encap_pipe_eco-r6, quinag_encap-r16, quinag_encap_eco-r8, release-1.1 |

## Status

The current layouts are signed off level by level, and every check of the
project's own passes on them. On the RTL of commit 386fb62, which mended two
faults that lost table writes around a core reset and gave the crossing
paths between `axi_clk` and `core_clk` a 20 ps clock pin offset, four levels
give SIGNOFF PASS with `--record`: the partition (run encap_pipe-r14, whose
output buffers stand at their pins), its fill-byte ECO (run
encap_pipe_eco-r6, the layout of run eco-r5 with the views of commit
8fb97f0), the top laid out on r14's views (run quinag_encap-r16) and the ECO
top on r16 with eco-r6 (run quinag_encap_eco-r8; records
runs/quinag_encap/quinag_encap-r16.rst and the partition's run records).
`make view-hold` passes on r16 and `make view-hold-eco` on eco-r8: every
partition output reads hold worse through the views than flat, 0.69 to
1.44 ps at FF and 0.10 to 0.93 ps at SS in r16, 0.69 to 1.49 ps and 0.02 to
1.03 ps in eco-r8, none better. `make flat-timing`, `make flat-timing-eco`,
`make clock-groups`, `make scan-shift`, `make floorplan-checks`, `make
fourstate` and `make subsystem-goals` pass on these layouts, and `make
handoff` ran on them: each of its eight self-contained SDCs read back with
worst slacks equal to the project's SDC at SS, TT and FF. signoff/pending is
empty.

These layouts were built in steps over several sessions, each stage rerun
when its inputs changed, not by one `make signoff` from an empty build
folder. No release has been built on the mended RTL. Release 1.1 (commit
fd70a9f) is not signed off: its RTL has both faults, and `make view-hold`
fails in it.

Release 1.0 is made, at commit 020302e, from one `make signoff` in a clean
checkout with an empty build folder (section Release 1.0). Release 1.1 is
made at commit fd70a9f in the same way, in one working session (section
Release 1.1).

The top's run r11 keeps the route stage of r10 and sets the clock again on
the extracted wires in the ECO stage, in rounds (flow/quinag_encap/eco.tcl,
flow/quinag_encap/clock_balance.tcl; record
runs/quinag_encap/quinag_encap-r11.rst). Its last round repairs hold against
flat timing (flow/quinag_encap/flat_hold.tcl), because the partition's timing
view reads a header output's early arrival up to 15.4 ps late at FF.

The ECO top (record runs/quinag_encap/quinag_encap_eco.rst) is a copy of the
baseline top's final database with the changed partition's abstract swapped
in (flow/quinag_encap/eco_abstract.py, checked against the LEF), then a hold
repair against flat timing with the changed partition and an incremental
route. An earlier try that read the baseline's DEF with the changed LEF left
23 spacing violations on the tree's double-spaced clock nets; the copy of the
database routes with none.

These figures come from incremental runs: the rounds were added one by one,
each run on the database of the round before it. The release build from an
empty folder rebuilt all four levels with figures equal to these, and its
sign-off and release runs are in section Release 1.0.

Open in release 1.0 (release 1.1's answer after each):

- The top's hold buffers grew from 3,976 (r10) to 4,514, most of them
  between the partitions' header outputs and the header registers; the ECO
  top adds 268 more cells. The release build gave the same counts.
  Release 1.1: 1,721 in the top and 51 more in the ECO top.
- The partition's timing views read hold on partition outputs better than
  flat timing (15.4 ps at FF for the baseline, 138.7 ps for the ECO
  partition); doc/integration.rst says what a chip that times through them
  must allow. Release 1.1: early and late views, read no more than 1.38 ps
  better than flat timing, but up to 5.26 ps worse at FF (open, section
  Release 1.1).
- The ECO top's hold repair sets each register's gap to flat timing as hold
  uncertainty on its clock pin, which also tightens the register's scan-input
  path; the repair reported that it could not meet its margin there
  (-38.4 ps with the gap applied, on `hdr1_data[248]` of a site, again in
  the release build). Flat timing after it reads +4.1 ps. Release 1.1:
  the ECO top's repair adds 51 hold buffers, and flat timing reads
  +10.3 ps after it.
- The whole build takes about 11 hours of wall time on this machine at 8
  threads a stage, longer than one working session, so a release build
  needs its build folder kept between sessions. Whether a run at more
  threads gives the same layout has not been shown. Release 1.1: the
  build took 6 hours 2 minutes in one session, with the top's route stage and ECO
  rounds on 12 threads.

`.ci/run` passed at commit 020302e from a fresh clone with an empty HOME in
12 min 32 s (69 tests), two make jobs of three threads each, beside the
release build's fourth ECO round of the top. At commit 373b4ea it passed
from a fresh clone with an empty HOME and only the system directories on
PATH (`env -i`), where it installed pytest and docutils from the
distribution's packages: 18 min 17 s with `CI_JOBS=1` (99 tests). At
commit a4dc674 it passed the same way in 37 min 8 s (100 tests), where
commit 386fb62 took 29 min 40 s, both beside other builds on the machine
(load averages of 4 to 14). At commit 38dfd54 it passed the same way in
29 min 33 s (100 tests) with no other build on the machine. At commit
35d005f it passed the same way with `CI_JOBS=2` in 18 min 47 s (100 tests),
beside the partition's layout run (load averages of 7 to 11), and at
commit 9b27412 in 19 min 26 s (100 tests), beside a few short runs. The function
runs, now with coverage, took
1,420 s against 963 s, and the top's floorplan and pins stages 30 s. An
empty environment lacks /usr/local/bin, where the image keeps signoff,
OpenROAD, Yosys and its Verilator, so `.ci/run` puts that folder first on
PATH. Commit 386fb62 was timed with the folder put first by hand.

## Release 1.0

Release 1.0 is one `make -j4 signoff SIGNOFF="signoff run --record"` from
a clean checkout with an empty build folder, which rebuilds both levels, the
baseline and the ECO, and runs `signoff` and the project's own checks,
followed by `make -j4 release` (`signoff run --release` at both levels for
the baseline and the ECO). Record: runs/release-1.0.rst.

Made at commit 020302e. Every level is signed off: `make signoff` ended
with every step passed, and `signoff run --release` gave SIGNOFF PASS at
both levels for the baseline and the ECO. Nothing is waived or pending
(signoff/pending is empty); the weaknesses that remain are in the Open
list of section Status.

The release build started at commit 3307935 in a fresh clone with an empty
build folder, at 21:11 UTC on 2026-12-23. It was stopped once, in the top's
third ECO round, by the end of a working session, and resumed at 02:20 UTC on
2026-12-24 in the same clone and build folder at commit 9606fff, later
020302e. A stage reruns when the hash of its inputs changes, so the resumed
build went on at the stopped round and kept what was built. The commits
after 3307935 change only the `release` and `handoff` targets, their
scripts, tests, records and docs, none of them a file that a flow stage
reads. The release runs ran at commit 020302e.

| Level | `make signoff` step | `signoff run --release` | Figures |
|---|---|---|---|
| `encap_pipe` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | setup +83.5 ps at SS, hold +11.7 ps at FF, 3,846.1 um2, 24.874 mW |
| `encap_pipe_eco` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | setup +140.1 ps, hold +11.2 ps, 1.0142 times the baseline's area |
| `quinag_encap` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | setup +9.05 ps at SS, hold +9.82 ps at FF, 117.46 mW |
| `quinag_encap_eco` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | setup +9.17 ps at SS, hold +9.82 ps at FF, 117.69 mW; frozen 5 of 5 |

The project's own checks in the same build: `make flat-timing` and `make
flat-timing-eco` pass at all four sites in both modes at SS and FF (func
hold at FF +4.0 ps and +4.1 ps, the worst figures), and `make
clock-groups`, `make scan-shift`, `make floorplan-checks` and `make
fourstate` pass. `make handoff` ran whole inside the build and filled
build/handoff; each of its eight self-contained SDCs was read back with
worst slacks equal to the project's SDC at SS, TT and FF.

The figures that `--record` wrote equalled the rows of runs/signoff.csv as
committed at 020302e, those of runs encap_pipe-r8, encap_pipe_eco-r1,
quinag_encap-r11 and quinag_encap_eco-r4 (the file now holds the runs on
the current RTL). The top's routed picture from the release build is byte
for byte runs/quinag_encap/quinag_encap-r11-final.png.

The build took about 11 hours of wall time on this machine at 8 threads a
stage (21:06 to 02:10 and 02:20 to 08:18): the partition 80 minutes, the ECO partition 38 more
beside the top, the top to global routing 30, its route stage 85, its seven
ECO rounds 36 to 72 each (331 minutes in all), the ECO top 57 beside the
top's sign-off, and the top's sign-off 63. A stopped build starts again at
the stage or ECO round that it was in when the build folder is kept: in a
new clone, link `build` to the same folder and run the same command.

## Release 1.1

Release 1.1 keeps the function, outlines, pins, sites and limits of release
1.0 and takes back hold repair at its causes, with partition views that are
right for hold and a build that fits one session. Record:
runs/release-1.1.rst (stage times: runs/release-1.1-stage-times.rst).

Made at commit fd70a9f, from one `make -j4 signoff` in a fresh clone with
`build` linked to an empty folder, on a machine with no earlier build, from
15:44 to 21:46 UTC on 2026-12-25: 6 hours 2 minutes of wall time, in one working
session, with nothing resumed. `make signoff` runs each level's sign-off
with the release bars (`signoff run --release`), so that one run a level
serves both; the records in runs/signoff.csv at commit fd70a9f were those
of the incremental runs below, and each release run's `record` check
compared the build with them.

| Level | `signoff run --release` in `make signoff` | Figures |
|---|---|---|
| `encap_pipe` | SIGNOFF PASS, 29 passed | setup +70.6 ps at SS, hold +5.8 ps at FF, 3,667.4 um2, 24.745 mW |
| `encap_pipe_eco` | SIGNOFF PASS, 29 passed | setup +83.5 ps, hold +10.3 ps, 1.0149 times the baseline's cell area |
| `quinag_encap` | SIGNOFF PASS, 30 passed | setup +36.3 ps at SS, hold +9.2 ps at FF, 116.58 mW |
| `quinag_encap_eco` | SIGNOFF PASS, 30 passed | setup +36.2 ps at SS, hold +10.1 ps at FF, 116.79 mW; frozen 5 of 5 |

In the same build, `make flat-timing` and `make flat-timing-eco` pass at
all four sites in both modes at SS and FF (func hold at FF +5.8 ps and
+10.3 ps, the worst figures), and `make clock-groups` (13.3 ps at SS,
13.9 ps at FF), `make scan-shift`, `make floorplan-checks`, `make
fourstate` and `make subsystem-goals` pass. `make view-hold` and `make
view-hold-eco` fail, as signoff/pending then listed in the project's row
`project:view-hold` (5.26 ps worse than flat timing at FF on `scan_out[9]`,
1.25 ps and 1.38 ps better at SS), so `make signoff` ended with the list of
those two failed steps. `make handoff` ran whole inside the build.

The changes against release 1.0, and the incremental runs that made them:

- The partition repairs hold once, on the extracted wires (run
  encap_pipe-r9, SIGNOFF PASS, record runs/encap_pipe/encap_pipe-r9.rst):
  1,795 hold buffers against 3,394, cell area 3,728.95 um2 (0.970 of
  release 1.0's), 24.797 mW against 24.874 mW.
- Hold is repaired with the kit's HB delay cells as well as buffers
  (flow/hold_repair.tcl): one HB4xp67 gives about 34 ps at FF where a BUFx2
  gives 13 ps. Run encap_pipe-r10 (record runs/encap_pipe/encap_pipe-r10.rst)
  ends with 682 hold cells against r9's 1,795 and r8's 3,394: SIGNOFF PASS,
  cell area 3,667.35 um2 (0.954 of release 1.0's), hold +5.8 ps at FF, 24.745 mW.
- The partition views carry early and late clock-to-output groups, anchored
  on arrivals and port slews that the views stage measures without derates
  or port loads, with no capacitance on the outputs (commits e5ba8d5 and
  0123175; design review, E7). With run encap_pipe-r10's views in release
  1.0's tops, `make view-hold` reads no partition output better than flat
  timing at FF (the first early and late views had read all 2,392 paths
  better, up to 14.3 ps), 8 `scan_out` paths up to 4.2 ps worse, and at SS
  up to 1.15 ps better on 192 paths (1.28 ps on 560 for the ECO)
  (doc/integration.rst, section Hold through the partition's timing views).
- The fill-byte ECO on run r10's partition (run encap_pipe_eco-r2, record
  runs/encap_pipe/encap_pipe_eco-r2.rst): SIGNOFF PASS with `--record`,
  cell area 3,722.14 um2 (1.0149 of the new baseline), 686 hold cells, setup
  +83.5 ps, hold +10.3 ps, 24.80 mW.
- The top balances its groups against the partition's mean register, builds
  its clock in the tree and global-route stages and closes in two ECO rounds
  (specification, section Clock trees). Run quinag_encap-r12 stopped in its
  first ECO round with 1,760 router markers after it met the first early
  views with 1,231 hold buffers on a routed top. Run quinag_encap-r13
  (record runs/quinag_encap/quinag_encap-r13.rst), on r10's anchored views,
  holds 1,533 hold cells after its tree stage; its two ECO rounds routed 317
  and 296 nets to no marker (98 and 36 minutes), and before the second,
  flat timing read hold +3.3 ps at FF with no register worse flat than
  through the views. Its final stage has 1,731 hold cells (4,459 in the
  subsystem with four r10 partitions, against 18,090 in release 1.0), hold
  +8.9 ps at FF, and misses setup at SS by 20.4 ps on `queue_row[11]` to
  `pipe2_wr_data[11]`.
- Run quinag_encap-r14 (record runs/quinag_encap/quinag_encap-r14.rst, in
  work) takes the fixes of design review E8 to E10: setup repaired at global
  route (+2.5 ps at SS on the estimate, from -122.0 ps) and to 25 ps in the
  ECO rounds, a clock line of its own for a tap far from its feed, slew
  drivers split by their loads, and new ECO cells kept 3 um from the
  partitions. Its extracted route reads setup +14.6 ps at SS (r13: -18.7 ps),
  and its first ECO round's balance expects every group within 13.8 ps (r13:
  17.6 ps). That round's router stopped on a partition pin without access
  point (DRT-1231). A route run again in the same session starts from the
  stopped try's half-routed state and held at about 460 markers, so such a
  stop now lists the nets of the block's pins within 2 um and the round
  runs again in a new session, which removes their wires ahead of its first
  route (flow/eco_route.tcl, commit bb23ca5; a cell's stop keeps the
  in-session retry, so the partitions' ECO stages wrote the same databases
  byte for byte). The first round then routed clean after 35 passes, the
  second after 7 (263 hold buffers). Run r14 (record
  runs/quinag_encap/quinag_encap-r14.rst) is signed off: SIGNOFF PASS with
  `--record`, setup +36.3 ps at SS, hold +9.2 ps at FF, 1,721 hold cells
  (r11: 4,514), 2,802.3 um2 (0.938 of r11's), 116.58 mW (r11: 117.46 mW),
  IR drop 1.14%, port register skew 11.7 ps at SS (r11: 46.8 ps). Flat
  timing, clock groups (all within 13.9 ps), scan shift, floorplan and
  four-state checks pass.
- The ECO top on r14 (run quinag_encap_eco-r5, `make eco-top`, 43 minutes)
  added 51 hold buffers against flat timing (release 1.0: 268 cells) and is
  signed off: SIGNOFF PASS with `--record`, setup +36.2 ps, hold +10.1 ps,
  1,772 hold cells, 116.79 mW; `make flat-timing-eco` passes (+10.3 ps
  func hold at FF).
- `make subsystem-goals` passes on these four signed-off levels: the
  baseline subsystem has 4,449 hold cells (0.246 of release 1.0's 18,090)
  and 17,471.75 um2 of cells (0.951); the ECO subsystem 4,516 (0.246 of
  18,362) and 17,696.13 um2 (0.951). Power: partition 24.75 mW (24.87),
  top 116.58 mW (117.46).
- `make signoff` runs each level's sign-off with the release bars, so one run
  a level serves both, and adds the steps `view-hold`, `view-hold-eco` and
  `subsystem-goals` (signoff/subsystem_goals.toml: at most half of release
  1.0's hold buffers and 0.97 times its cell area, for the baseline and the
  ECO). `signoff run` refuses `--release` together with `--record`, so the
  record is written by a run of its own before the release build
  (`make signoff SIGNOFF="signoff run --record" SIGNOFF_BARS=`). The ECO
  top's sign-off, which comes last, runs on `SIGNOFF_CORES_LAST` (12) cores.
- Worst-path excerpts are written by scripts/path_excerpts.py from the path
  that sets each figure.
- The partition's ECO stage, run again at 8 threads on r10's routed
  database, wrote the same database, parasitics, GDS and views byte for byte.
  With the ECO route's new retry for partition and macro pins (commit
  fbecf4f) it wrote the same database again (13.6 minutes, beside the
  top's round).
- The top's route stage and ECO rounds run on 12 threads
  (`STAGE_THREADS_route`, `STAGE_THREADS_eco` in flow/quinag_encap.mk,
  hashed into their stamps); the rest of the build on 8.

Release 1.0 beside release 1.1. The release 1.1 build's figures equal
those of the incremental runs encap_pipe-r10, encap_pipe_eco-r2,
quinag_encap-r14 and quinag_encap_eco-r5, which the table names. Hold cells
are counted in the layouts by `make hold-buffers`, the rest is
`signoff`'s:

| Level | Hold cells | Placed cells | Cell area um2 | Power mW | Setup at SS | Hold at FF | IR drop |
|---|---|---|---|---|---|---|---|
| Partition, 1.0 (r8) | 3,394 | 33,533 | 3,846.10 | 24.87 | +83.5 ps, `first_bank[3]` to the address of `u_profile1` | +11.7 ps, `profile_write_data[42]` to `hdr_data[174]` | 0.40% |
| Partition, 1.1 (r10) | 682 | 30,810 | 3,667.35 | 24.75 | +70.6 ps, the same path | +5.8 ps, `profile_write_data[2]` to `hdr_data[470]` | 0.37% |
| ECO partition, 1.0 (eco-r1) | 3,395 | 33,646 | 3,900.73 | 24.93 | +140.1 ps | +11.2 ps | 0.40% |
| ECO partition, 1.1 (eco-r2) | 686 | 30,924 | 3,722.14 | 24.80 | +83.5 ps, `core_rst_n` to `lookup_valid` | +10.3 ps, `u_input.write_select[0]` to `u_profile0.we` | 0.37% |
| Top, 1.0 (r11) | 4,514 | 22,200 | 2,986.76 | 117.46 | +9.1 ps, `queue_row[207]` to `pipe2_wr_data[15]` | +9.8 ps, `s_axi_awaddr[4]` to `u_axi_port.write_address[4]` | 1.23% |
| Top, 1.1 (r14) | 1,721 | 19,130 | 2,802.35 | 116.58 | +36.3 ps, `queue_occupied` to the enable of `u_site3.u_data_gate.u_icg` | +9.2 ps, `command_data[6]` to `queue_row[38]` | 1.14% |
| ECO top, 1.0 (eco-r4) | 4,782 | 22,468 | 3,006.29 | 117.69 | +9.2 ps | +9.8 ps | 1.23% |
| ECO top, 1.1 (eco-r5) | 1,772 | 19,181 | 2,807.55 | 116.79 | +36.2 ps, the same path as the top's | +10.1 ps, `u_pipe2` to `hdr2_data[433]` | 1.14% |

The subsystem (four partitions and the top) holds 4,449 hold cells against
18,090 and 17,471.75 um2 against 18,371.20 (0.951) for the baseline, and
4,516 against 18,362 and 17,696.13 um2 against 18,609.10 (0.951) for the
ECO (`make subsystem-goals` in the release build). Release 1.0's build
took about 11 hours of wall time, in two sessions; release 1.1's took
6 hours 2 minutes, in one.

Stage times of the two release builds (release 1.1: runs/release-1.1-stage-times.rst):

| Stage | Release 1.0 | Release 1.1 |
|---|---|---|
| Partition, synthesis to views | 80 min | 80 min (route 45 on 8 threads, ECO stage 20) |
| ECO partition, after the partition | 38 min | 39 min, beside the top |
| Top, synthesis to global route | 30 min | 35 min |
| Top, route stage | 85 min (8 threads) | 59 min (12 threads) |
| Top, ECO rounds | 331 min (7 rounds) | 116 min (2 rounds; the first 24 to the router's stop and 65 in the new session, the second 27) |
| Top, final stage and views | 7 min | 6 min |
| ECO top | 57 min | 42 min |
| Top sign-off | 63 min | 56 min, beside the ECO top |
| ECO top sign-off | 63 min | 22 min on 12 cores |
| Release runs after the build | about 60 min | none: the sign-off runs carry the release bars |
| Wall time | about 11 hours | 6 hours 2 minutes |

The serial chain of release 1.1 is the partition (80 minutes), the top to
its views (217), the ECO top (42) and the ECO top's sign-off
(22). The stage that shrank most is the top's ECO rounds; the
first round's router stop on a partition pin (24 minutes) recurs in every
build from these inputs, and the two route stages are the next to shrink.

Open for release 1.1:

- `make view-hold` and `make view-hold-eco` fail. In the release build, as
  in run r14, 9 partition outputs read hold more than 2 ps worse through
  the views at FF (8 `scan_out`, up to 5.26 ps at `scan_out[9]`, and
  `hdr0_tag[1]`, 2.45 ps), and header outputs read better at SS, up to
  1.25 ps (1.38 ps in the ECO top). Three forms of the views were tried
  (constant shift, derates once with no output capacitance, anchored
  tables); what remains is the one-load table against the wires around
  each port. It stood in signoff/pending as the project's row
  `project:view-hold`, with these figures. On the current layouts both
  checks pass (section Status): each output's buffer now stands at its pin,
  and outputs launched by more than one register get early tables of their
  own growth with the load.
- The first ECO round's router stops on a partition pin without access
  point (DRT-1231, `u_pipe3/wr_data[248]`) in every build from these inputs,
  and the round runs again in a new session: 24 minutes of the chain.
- The ECO rounds' repairs time new wires on wire-load estimates (OpenROAD's
  EST-0027), and the global-route estimate reads the west groups about
  58 ps later at SS against the sites than the routed wires, so the pads
  set there are set again in the first ECO round.
- The worst data slew at SS is 0.316 ns at `_12171_/A`, under the limit of
  0.32 ns with little room.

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
| `make handoff` | both levels and the fill-byte ECO to GDS and views, copied into build/handoff (the hand-off folder) with each level's SDC and the partition budgets |
| `make -j4 signoff` | everything `make handoff` builds, and `signoff` at both levels for the baseline and the ECO with the project's own checks, each step as soon as the build that it reads is there; each step's log is in build/signoff-steps, and the target fails with the list of failed steps |
| `make -j4 release` | after `make signoff`: `signoff run --release` at both levels for the baseline and the ECO, side by side, each in its own folder under build/release with its log; `RELEASE_RUNS` picks some; fails with the list of failed runs |
| `make eco-function` | the fill-byte patch applied to a copy of the tree, with its bench, coverage and mutants |
| `make eco-partition` | the fill-byte ECO on the routed partition, its GDS and views |
| `make eco-signoff` | the ECO partition's sign-off, run from the patched copy |
| `make eco-top` | the top with the changed partition: the baseline's final database with the changed partition's abstract swapped in, hold repaired against flat timing, its GDS merged and its views timed again |
| `make eco-top-signoff` | the ECO top's sign-off, run from the patched copy |
| `make flat-timing`, `make flat-timing-eco` | flat timing of both levels' netlists and SPEF, baseline or ECO build |
| `make clock-groups` | the top's register groups against the sites' registers at SS and FF |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the partition's flow through scan stitching, `signoff run
--early` at both levels, the floorplan check and pytest. The floorplan check
reads the placed partition and the top after its pins stage, which is run on
the placed partition's views. Every result goes to `build/`, which
may be a link to a cache folder. A stage runs again only when the content of
its inputs or settings changes.
