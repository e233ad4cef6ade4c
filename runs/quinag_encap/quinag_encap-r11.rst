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
  rounds 4 and 5 at 2dadd10, round 6 at dbf7c1c.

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
  at FF (quinag_encap-r11-clock-groups.txt).
- ``make flat-timing``: func at SS PASS (sites +30.0 ps hold); func at FF
  FAIL, -0.8 ps at u_pipe3 (hdr_data[37] to hdr3_data[37]) and -0.4 ps at
  u_pipe0, where the top with the partition's view reads +10.0 ps
  (quinag_encap-r11-flat-func-FF.txt). Shift at SS and FF: PASS (sites +49.7 ps hold at SS and +19.4 ps at FF).
- ``make floorplan-checks``, ``make scan-shift`` (all 28 chains flushed)
  and ``make fourstate``: PASS.
- ``make flat-timing-eco`` (round 5 top, ECO partition): func at FF FAIL,
  -14.9 ps from the partitions' header outputs to the header registers, as
  the ECO gate is quicker than the inverter that it replaces.

Round 6 moves the inputs of five late leaf buffers up their clock path
(u_site1.wr_valid's by 70.2 ps) and repairs hold at the header registers
with 4 ps more uncertainty (304 buffers). Round 6 was routing when this record was written; its result is not in it.
