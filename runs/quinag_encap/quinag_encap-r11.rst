quinag_encap-r11: the clocks balanced again on the routed wires
================================================================

Run r11 took the route stage of run r10 (route.odb and its extracted
parasitics; partition views of run encap_pipe-r8) and replaced the ECO stage
with flow/quinag_encap/eco.tcl in rounds, 8 threads. Each round reads the
extracted wires of the one before, sets the clock again
(flow/quinag_encap/clock_balance.tcl), repairs and routes incrementally.
The rounds were added one by one, each for the cause that the one before
left, so each was first run on the database of the round before it (the
script's earlier rounds are unchanged and repeat exactly at 8 threads):

- round 1 at commit 1fc7f81, round 2 at 4be13fc, round 3 at 3b81304,
  rounds 4 and 5 at 2dadd10, round 6 at dbf7c1c, round 7 at 271f478.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Clock groups (SS / FF)
     - Note
   * - route (r10), extracted
     - +3.2 ps
     - -43.3 ps
     - -27.6 ps
     - 17 of 38 outside, -57.5 to +28.5 ps
     - shadow SRAMs advanced 8.7 to 19.5 ps at SS
   * - round 1
     - +26.2 ps
     - -23.6 ps
     - -14.1 ps
     - 4 outside, north gated +27.5 to +64.1 ps at SS
     - pads set on r10's wires; 289 hold buffers; split buffers had no wires while it balanced
   * - round 2
     - +16.3 ps
     - -29.8 ps
     - -15.0 ps
     - 2 outside, +40.0 and +52.7 ps at SS
     - pads and splits again; 393 hold buffers; hold misses on scan hops between clock units
   * - round 3
     - +9.0 ps
     - +25.3 ps
     - +9.5 ps
     - all within 11.2 / 15.3 ps (PASS)
     - pads only; SRAMs 84.0 to 93.4 ps at SS, 80.4 to 88.7 ps at FF; clock pin slew up to 148.9 ps at SS
   * - round 4
     - 
     - 
     - 
     - 
     - a BUFx8 for each far group of two wide leaves (6 buffers), leaf drivers upsized to BUFx12f; 1 hold buffer
   * - round 5
     - +9.1 ps
     - +25.5 ps
     - +9.6 ps
     - all within 13.0 / 17.3 ps (PASS)
     - pads again; SRAMs 86.8 to 96.1 ps at SS, 81.9 to 90.2 ps at FF; clock slew at most 43.8 ps at TT; 4,201 hold buffers, 21,886 cells
   * - round 6
     - +9.2 ps
     - +25.5 ps
     - +5.0 ps
     - all within 13.0 / 17.3 ps (PASS)
     - five leaf buffers fed from earlier up their clock path; header registers repaired with 4 ps more hold uncertainty (304 buffers); port register skew 46.8 ps at SS; flat timing -1.0 ps at FF
   * - round 7
     - +9.1 ps
     - +25.5 ps
     - +9.8 ps
     - all within 13.0 / 17.3 ps (PASS)
     - hold repaired against flat timing: 3 registers took their gap as uncertainty, 9 buffers; 4,514 hold buffers, 22,199 cells; flat timing +4.0 ps at FF

Round 3 was signed off whole (build/signoff/quinag_encap-r11, commit
3b81304's layout): every check passed but clocks, where u_site1.wr_valid
arrived 63.7 ps after the register mean at SS (limit 50 ps) and 19 clock pins
had more than 60 ps of slew at TT, the worst 128.8 ps at
u_reset_control.reset_sample. The cause was in the split buffers of rounds 1
and 2: a far load's neighbours within 20 um were chained together, so one
BUFx4 halfway to the driver took whole leaves that spanned up to 140 um. Flat
timing on round 3 failed at FF in func by -0.8 ps (u_pipe3 hdr_data[37] to
hdr3_data[37]), -0.4 ps (ptr1_slot to u_site1.wr_valid) and -0.0 ps
(u_pipe2); the late registers were the same. Round 4 gives each far group of
such a leaf a BUFx8 of its own and upsizes the leaf's driver, and round 5
sets the pads again on round 4's wires.

Round 5 was signed off whole (``signoff run signoff/quinag_encap.toml
--record``, build/signoff/quinag_encap-r11, layout of commit 2dadd10): SIGNOFF
FAIL on clocks alone, 28 checks passed. Setup +9.1 ps at SS in func and
+3,836.7 ps in shift, hold +9.6 ps at FF and +25.5 ps at SS, clock slew at
most 43.8 ps at TT (r10: 98.6 ps), IR drop 1.23% at 117.45 mW, DRC and LVS
pass. The one miss: u_site1.wr_valid, a port register, arrives 64.2 ps after
the port registers' mean at SS and 50.3 ps at TT (limit 50 ps), because its
new leaf buffer hangs behind the old leaf's buffers at the end of a long wire.
Registers of ``u_site3.data_clk`` behind such buffers arrive up to 98.9 ps
after the mean at SS (not port registers).

Project checks on round 5 with partition r8:

- ``make clock-groups``: PASS, every group within 13.0 ps at SS and 17.3 ps
  at FF.
- ``make flat-timing``: func at SS PASS (sites +30.0 ps hold); func at FF
  FAIL, -0.8 ps at u_pipe3 (hdr_data[37] to hdr3_data[37]) and -0.4 ps at
  u_pipe0, where the top with the partition's view reads +10.0 ps.
  Shift at SS and FF: PASS (sites +49.7 ps hold at SS and +19.4 ps at FF).
- ``make floorplan-checks``, ``make scan-shift`` (all 28 chains flushed)
  and ``make fourstate``: PASS.
- ``make flat-timing-eco`` (round 5 top, ECO partition): func at FF FAIL,
  -14.9 ps from the partitions' header outputs to the header registers, as
  the ECO gate is quicker than the inverter that it replaces.

Round 6 moves the inputs of five late leaf buffers up their clock path
(u_site1.wr_valid's by 70.2 ps) and repairs hold at the header registers
with 4 ps more uncertainty (304 buffers). It was run on round 5's database
and extracted wires (commit 564f1b9 records it) and signed off whole
(``signoff run signoff/quinag_encap.toml --record``,
build/signoff/quinag_encap-r11f): **SIGNOFF PASS**, 29 checks passed.
Port register skew 46.8 ps at SS (u_site3.pending), 31.4 ps at TT and
23.6 ps at FF; clock slew at most 43.8 ps at TT; setup +9.2 ps at SS in func
(queue_row[207] to pipe2_wr_data[15]); hold +5.0 ps at FF
(pipe3_wr_data[2] to the scan input of pipe3_wr_data[94]); IR drop 1.23%
at 117.46 mW; DRC and LVS pass. ``make clock-groups`` passed (SS -9.5 to
+13.0 ps, FF -17.3 to +10.2 ps).

Flat timing of round 6 still failed at FF in func, -1.0 ps at u_pipe3 and
-0.6 ps at u_pipe0, on hdr_data[37] into the header registers; func at SS
and shift at both corners passed. The cause is in the partition's timing
view: it has one clock-to-output table an output, which holds the late
path's delay, so the top reads an output's early arrival late. Per register,
flat timing read the top's register pins up to 15.4 ps worse than the top
with the views (hdr0_data[37] and hdr3_data[37], 200.6 ps from the site's
clock pin to hdr_data[37] in the view against 185.7 ps flat); no register
that takes no partition output differed. The 4 ps of round 6 did not cover
this.

Round 7 (flow/quinag_encap/flat_hold.tcl) runs the project's flat timing on
the loaded top and round 6's extracted wires, func mode at FF, reads the hold
slack of each register pin of the top, and gives each register that flat
timing reads under 4 ps its gap as hold uncertainty: three registers
(hdr0_data[37] and hdr3_data[37], 15.4 ps; hdr3_data[320], 8.9 ps). The
session then reads those pins at the flat figure, and the usual repair added
9 buffers. ``make flat-timing`` on round 7 with partition r8 passes all
four sessions: func at FF +4.0 ps hold (setup +235.1 ps), func at SS +9.1 ps
setup and +19.6 ps hold, shift at FF +9.8 ps hold, shift at SS +33.5 ps hold.
Round 7 was signed off whole (``signoff run signoff/quinag_encap.toml
--record``, build/signoff/quinag_encap-r11h, layout of commit 271f478, the
partition's report of run encap_pipe-r8 named by ``-D pipe_report``):
**SIGNOFF PASS**, 29 checks passed. Setup +9.1 ps at SS in func (queue_row[207]
to pipe2_wr_data[15]) and +3,836.6 ps in shift; hold +9.8 ps at FF
(s_axi_awaddr[4] to u_axi_port.write_address[4]) and +25.5 ps at SS; port
register skew 46.8 ps at SS, 31.4 ps at TT and 23.6 ps at FF (limit 50 ps);
clock slew at most 43.8 ps at TT; signal slew at most 318.2 ps at SS
(limit 320 ps); IR drop 1.23% (VDD) and 1.14% (VSS) at 117.46 mW; DRC and
LVS pass. ``make clock-groups`` (SS -9.5 to +13.0 ps, FF -17.3 to
+10.5 ps), ``make floorplan-checks``, ``make scan-shift`` (all 28 chains)
and ``make fourstate`` pass on round 7.

Excerpts of round 7: quinag_encap-r11-setup-func-SS.txt,
quinag_encap-r11-setup-shift-SS.txt, quinag_encap-r11-hold-func-FF.txt,
quinag_encap-r11-hold-shift-FF.txt, quinag_encap-r11-flat-func-FF.txt,
quinag_encap-r11-flat-func-SS.txt, quinag_encap-r11-clock-groups.txt,
quinag_encap-r11-flat-hold-gaps.txt and the picture
quinag_encap-r11-final.png. The round 5 excerpts that they replace are in
the history of commit 4585d4b.

