run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,commit_or_state,hold_buffers
quinag_encap-r1,quinag_encap,place,-43.1,-158.5,-7.3,,,2468,uncommitted trial placement on early partition views,
encap_pipe-r1,encap_pipe,place,229.4,0.0,-12.1,,,3494.3,6a579ef with uncommitted flow edits (ideal clocks),
encap_pipe-r2,encap_pipe,cts,192.2,0.0,7.5,,,3726.0,6a579ef with uncommitted flow edits,
encap_pipe-r3,encap_pipe,final,153.0,0.0,-2.1,0,0,3730.4,6a579ef with uncommitted flow edits (no ECO; SRAM feed nets misnamed),
quinag_encap-r2,quinag_encap,place,-64.2,-136.4,-6.8,,,2468.3,6a579ef with uncommitted flow edits (partition views of 04:17; ideal clocks),
quinag_encap-r2,quinag_encap,cts,-247.5,-4118.5,-77.0,,,,6a579ef with uncommitted flow edits (partition views of 04:17),
quinag_encap-r2,quinag_encap,global_route,-321.4,-6847.3,-95.8,0,,,6a579ef with uncommitted flow edits (partition views of 04:17; no hold repair),
quinag_encap-r3,quinag_encap,route,,,,0,10030,,6a579ef with uncommitted flow edits (stopped after the first pass),
encap_pipe-r4,encap_pipe,signoff,154.6,0.0,10.5,0,0,3868.6,6a579ef with uncommitted flow edits (SIGNOFF FAIL: gatesim structure record),
encap_pipe-r5,encap_pipe,signoff,154.8,0.0,8.3,0,0,3868.2,923f5f9 (SIGNOFF PASS),
quinag_encap-s1,quinag_encap,signoff,,,,,,,f066b76 (SIGNOFF OPEN: no routed top; synthesized netlist only),
encap_pipe-r6,encap_pipe,signoff,154.8,0.0,8.3,0,0,3868.2,da3b3fa (rebuild of r5; SIGNOFF FAIL: gatesim on an assertion of the retimed reset),
quinag_encap-r4,quinag_encap,place,-8.0,-8.0,-10.7,,,,da3b3fa (partition views of run encap_pipe-r6),
quinag_encap-r4,quinag_encap,cts,-90.7,-3023.9,-84.2,,,,da3b3fa,
quinag_encap-r4,quinag_encap,global_route,-116.8,-5396.1,-49.8,0,,,da3b3fa (before repair; hold repair stopped after 20 minutes),
encap_pipe-r7,encap_pipe,signoff,154.8,0.0,8.3,0,0,3868.2,b21c0d3 on the layout of r6 (SIGNOFF PASS),3900
quinag_encap-r5,quinag_encap,cts,-12.8,-34.1,-1.7,,,,44e4464,
quinag_encap-r5,quinag_encap,global_route,-97.5,-3111.4,-54.2,0,,,44e4464 (no repair in the stage),
quinag_encap-r5,quinag_encap,route,-152.2,-8904.6,-52.8,0,0,,44e4464 (routed wires before the ECO),
quinag_encap-r5,quinag_encap,final,-19.4,-108.5,-321.4,0,0,3219.8,44e4464 (after the ECO; one SRAM feed moved 420 um),
quinag_encap-r5,quinag_encap,signoff,-657.6,,-321.4,0,57597,3219.8,44e4464 (SIGNOFF FAIL: stale pending rows; shift setup from axi_rst_n),
quinag_encap-r6,quinag_encap,final,-15.0,-74.7,-1.3,0,0,,7275da5 (ECO again from the routed database of r5),
quinag_encap-r6,quinag_encap,signoff,-657.5,,-27.5,0,43554,,7275da5 (SIGNOFF OPEN: drc slack clocks electrical sdc),8505
encap_pipe-r8,encap_pipe,signoff,83.5,0.0,11.7,0,0,3846.1,4783e9f (SIGNOFF PASS),3394
quinag_encap-r7,quinag_encap,cts,4.9,0.0,8.4,,,,e24e904 (3300 hold buffers; groups within 18.6 ps of the sites),3300
quinag_encap-r7,quinag_encap,global_route,-123.7,-1287.5,-3.4,0,,,e24e904 (stopped: retimed reset fan-out 1030 ps),
quinag_encap-r8,quinag_encap,cts,5.5,0.0,10.0,,,,cd8830c (3415 hold buffers),3415
quinag_encap-r8,quinag_encap,global_route,-63.3,-945.4,0.1,0,,,cd8830c (stopped: broadcast from the ICGx1-gated queue group),
quinag_encap-r9,quinag_encap,cts,2.9,0.0,10.0,,,,34d75a6 (3458 hold buffers; groups within 14.5 ps),3458
quinag_encap-r9,quinag_encap,global_route,-68.5,-831.1,-6.7,0,,,34d75a6 (stopped: queue gate's tree spans the west region and the sites),
encap_pipe_eco-r1,encap_pipe,signoff,140.1,0.0,11.2,0,0,3900.7,cdb6d64 (SIGNOFF PASS; cell area 1.0142 of r8),3395
quinag_encap-r10,quinag_encap,cts,2.4,0.0,10.0,,,,385ee39 (groups within 14 ps of the sites),3505
quinag_encap-r10,quinag_encap,global_route,-18.9,-50.0,-41.0,0,,,385ee39,
quinag_encap-r10,quinag_encap,route,3.2,0.0,-27.6,0,7,,206fedf (twenty router passes),
quinag_encap-r10,quinag_encap,final,7.9,0.0,2.6,0,0,,206fedf (ECO: 471 hold buffers; flat timing PASS; clock-groups FAIL),3976
quinag_encap-r11,quinag_encap,eco round 1,26.2,0.0,-23.6,0,0,,1fc7f81 (pads set on r10's extracted wires; clock-groups FAIL on 4 groups),
quinag_encap-r11,quinag_encap,eco round 2,16.3,0.0,-29.8,0,0,,4be13fc (second round on round 1's extracted wires; clock-groups FAIL on 2 groups),
quinag_encap-r11,quinag_encap,eco round 3,9.0,0.0,9.5,0,0,,3b81304 (pads only; clock-groups PASS; signoff FAIL on clocks: slew 128.8 ps at TT and port skew 63.7 ps),
quinag_encap-r11,quinag_encap,final (eco round 5),9.1,0.0,9.6,0,0,,2dadd10 (signoff FAIL on clocks alone: port skew 64.2 ps; clock-groups PASS; flat func FF -0.8 ps),4201
quinag_encap-r11,quinag_encap,final (eco round 6),9.2,0.0,5.0,0,0,,dbf7c1c (signoff PASS: port skew 46.8 ps; clock-groups PASS; flat func FF -1.0 ps),4505
quinag_encap-r11,quinag_encap,final (eco round 7),9.1,0.0,9.8,0,0,,271f478 (signoff PASS; flat timing PASS at +4.0 ps func FF; clock-groups scan-shift fourstate floorplan PASS),4514
quinag_encap_eco-r1,quinag_encap,eco_hold (copy of round 6 database),9.0,0.0,9.8,0,0,,dbf7c1c + changed partition of encap_pipe_eco-r1 (3 hold buffers; 0 router violations; flat func FF -15.0 ps; signoff FAIL on macros lef levels record),
quinag_encap_eco-r2,quinag_encap,eco_hold (round 7 DEF with the changed LEF),,,,0,23,,f5ab5ba (flat hold repair: 34 registers 328 buffers; router stuck at 23 M1/M2 spacing violations; stopped),
quinag_encap_eco-r3,quinag_encap,eco_hold (round 7 database with the changed abstract swapped in),9.2,0.0,9.8,0,0,,463f263 (flat hold repair: 34 registers 268 cells; 0 router violations; flat timing PASS at +4.1 ps func FF; signoff FAIL on levels alone),4782
quinag_encap_eco-r4,quinag_encap,signoff of r3 (partition run again with in-project paths),9.2,0.0,9.8,0,0,,5f6f53c (SIGNOFF PASS 29 checks; flat timing PASS +4.1 ps func FF from r3),4782
release-1.0,encap_pipe,signoff (make signoff from an empty build folder),83.5,0.0,11.7,,0,3846.1,3307935 to 020302e (SIGNOFF PASS 28; --release SIGNOFF PASS 29; figures equal to encap_pipe-r8),3394
release-1.0,encap_pipe,ECO signoff (make signoff from an empty build folder),140.1,0.0,11.2,,0,3900.7,3307935 to 020302e (SIGNOFF PASS 28; --release SIGNOFF PASS 29; figures equal to encap_pipe_eco-r1),
release-1.0,quinag_encap,signoff (make signoff from an empty build folder),9.1,0.0,9.8,0,0,2986.8,020302e (SIGNOFF PASS 29; --release SIGNOFF PASS 30; figures equal to quinag_encap-r11),4514
release-1.0,quinag_encap,ECO signoff (make signoff from an empty build folder),9.2,0.0,9.8,0,0,3006.3,020302e (SIGNOFF PASS 29; --release SIGNOFF PASS 30; figures equal to quinag_encap_eco-r4),4782
encap_pipe-r9,encap_pipe,signoff,99.6,0.0,10.2,0,0,3729.0,ef13d6f (SIGNOFF FAIL on record alone as figures moved; with --record SIGNOFF PASS 28),1795
quinag_encap-r12,quinag_encap,route (ECO round 1 left 1760 router markers; stopped),-12.6,-26.4,-5.5,,1760,,"330f04e and 77d8fb0 on r11's placement; tree stage 1,406 hold buffers; extracted figures before the ECO stage",
encap_pipe-r10,encap_pipe,signoff,70.6,0.0,5.8,0,0,3667.4,71338f5 on r9's placement (SIGNOFF PASS 28 with --record),682
encap_pipe_eco-r2,encap_pipe,ECO signoff,83.5,0.0,10.3,0,0,3722.1,0123175 on r10's routed partition (SIGNOFF PASS 28 with --record),686
quinag_encap-r13,quinag_encap,"signoff (SIGNOFF FAIL: slack, electrical; power, ir, levels not run)",-20.4,-30.9,8.9,0,0,2804.1,14414cd (r12's flow on encap_pipe-r10 with anchored views); setup missed on queue_row[11] to pipe2_wr_data[11],1731
quinag_encap-r14,quinag_encap,global_route,2.5,0.0,-15.4,,,,e45845e (setup repaired at global route; -122.0 ps before the repair),
quinag_encap-r14,quinag_encap,route (extracted),14.6,0.0,-36.8,,28,,e45845e (route on 12 threads; hold -54.9 ps at SS),
quinag_encap-r14,quinag_encap,eco round 1 (stopped),,,,,459,,fbecf4f (router held at 459 markers for 15 of 31 passes of its second try; stopped; no database written),
quinag_encap-r14,quinag_encap,eco round 1 (new session after a stop on a partition pin),36.3,0.0,1.6,,0,,bb23ca5 (first session stopped on u_pipe3/wr_data[248] and listed 11 nets; second routed clean after 35 passes; 232 cells; figures on its extracted wires),
quinag_encap-r14,quinag_encap,final (eco round 2),36.3,0.0,9.2,0,0,2802.3,bb23ca5 (263 hold and 2 slew buffers; router 0 markers after 7 passes; flat timing clock-groups floorplan-checks scan-shift fourstate PASS; view-hold FAIL as pending),1721
quinag_encap-r14,quinag_encap,signoff (make signoff-top with --record),36.3,0.0,9.2,0,0,2802.3,bb23ca5 (SIGNOFF PASS 29; power 116.58 mW; IR drop 1.14%),1721
quinag_encap_eco-r5,quinag_encap,eco_hold on quinag_encap-r14 with encap_pipe_eco-r2 and its signoff,36.2,0.0,10.1,0,0,2807.6,bb23ca5 (51 hold buffers; router 0 markers; flat timing PASS +10.3 ps func FF; SIGNOFF PASS 29 with --record; subsystem goals PASS),1772
release-1.1,encap_pipe,signoff (make signoff from an empty build folder),70.6,0.0,5.8,,0,3667.4,fd70a9f (signoff run --release SIGNOFF PASS 29; figures equal to encap_pipe-r10; build 15:44 to 21:46 in one session),682
release-1.1,encap_pipe,ECO signoff (make signoff from an empty build folder),83.5,0.0,10.3,,0,3722.1,fd70a9f (signoff run --release SIGNOFF PASS 29; figures equal to encap_pipe_eco-r2),686
release-1.1,quinag_encap,signoff (make signoff from an empty build folder),36.3,0.0,9.2,0,0,2802.3,fd70a9f (signoff run --release SIGNOFF PASS 30; figures equal to quinag_encap-r14; two ECO rounds 116 min; view-hold FAIL as pending),1721
release-1.1,quinag_encap,ECO signoff (make signoff from an empty build folder),36.2,0.0,10.1,0,0,2807.6,fd70a9f (signoff run --release SIGNOFF PASS 30; figures equal to quinag_encap_eco-r5; subsystem goals PASS; build 6 h 2 min),1772
encap_pipe-r11,encap_pipe,final (flow report),115.0,0.0,6.7,,0,,386fb62 (whole flow from synthesis at 8 threads; profile write enable without reset),632
encap_pipe-r11,encap_pipe,signoff,103.6,0.0,10.0,0,0,3657.1,386fb62 (SIGNOFF PASS 28 with --record),632
encap_pipe_eco-r3,encap_pipe,ECO signoff,104.2,0.0,10.0,0,0,3711.7,77797c3 on r11's routed partition (SIGNOFF PASS 28 with --record),636
quinag_encap-r15,quinag_encap,global_route,-37.2,-37.8,-4.5,,,,386fb62 (whole top flow on encap_pipe-r11's views; -160.4 ps before the repair; queue_occupied to u_profile_shadow1 enable),
quinag_encap-r15,quinag_encap,route (extracted),11.9,0.0,-37.2,,38,,386fb62 (route on 12 threads 118 min; hold -43.0 ps at SS; read_data to s_axi_rdata with 28 ps hold uncertainty),
quinag_encap-r15,quinag_encap,eco round 1 (stopped),,,,,1622,,386fb62 (router stops on hdr2_data[169]/SE and u_axi_port.write_data[5]/D; third route in one session held at 1622 to 1684 markers for 9 passes; stopped),
quinag_encap-r15,quinag_encap,eco round 1 (run again in three sessions),29.2,0.0,2.3,,0,,cae2752 (208 cells; stops on hdr2_data[169]/SE and u_axi_port.write_data[5]/D each listed 5 nets for a new session; third session 0 markers after 51 passes; flat hold +3.2 ps at FF),
quinag_encap-r15,quinag_encap,final (eco round 2),29.9,0.0,7.5,0,0,,cae2752 (157 hold and 4 slew buffers and 2 split drivers; router 0 markers after 6 passes),
quinag_encap-r15,quinag_encap,signoff (make signoff-top with --record),29.9,0.0,7.5,0,0,2826.9,cae2752 (SIGNOFF PASS 29; power 116.52 mW; IR drop 1.14%; flat timing clock-groups floorplan-checks scan-shift fourstate PASS; view-hold FAIL as pending lists),1559
quinag_encap_eco-r6,quinag_encap,eco_hold on quinag_encap-r15 with encap_pipe_eco-r3 and its signoff,29.4,0.0,10.0,0,0,2828.7,cae2752 (18 cells; router 0 markers after 6 passes; SIGNOFF PASS 29 with --record; flat timing PASS +8.1 ps func hold at FF; view-hold-eco FAIL as pending lists; subsystem goals PASS),1577
encap_pipe-r12,encap_pipe,route,,,,,0,,uncommitted flow edits on 05f4951 (output buffers moved to their pins after global placement; global placement +277.4 ps as r11; route 0 markers after 8 passes; make view-hold in quinag_encap-r15's netlist FAIL: scan_out[10] 4.02 ps worse at FF and 330 paths up to 0.73 ps better at SS),
encap_pipe-r13,encap_pipe,resize,0.3,,,,,,"uncommitted flow edits (both edges' pins on the rows' span; global placement -687.2 ps; 1,984 buffers on 900 slew misses; tree stage stopped: scan chain broken after 38 flops at net _02109_)",
encap_pipe-r14,encap_pipe,global_place,272.9,0.0,-19.7,,,,c62c73f (south pins west of the record bank; scan pins first on the north edge; output buffers at their pins),
encap_pipe-r14,encap_pipe,global_route,88.0,0.0,5.5,,,,c62c73f,
encap_pipe-r14,encap_pipe,final (flow report),111.0,0.0,6.4,,0,,35d005f (whole flow from synthesis at 8 threads after the machine was replaced; stage figures equal to the first run at c62c73f; route 0 markers after 9 passes; 597 output buffers within 2.33 um of their pins),644
encap_pipe-r14,encap_pipe,signoff,113.4,0.0,4.8,0,0,3662.6,35d005f (SIGNOFF PASS 28 with --record; IR drop 0.37%; port skew 27.5 ps at SS),644
encap_pipe_eco-r4,encap_pipe,ECO signoff,,,,,,,35d005f on r14's routed partition (SIGNOFF FAIL 27 passed with --record; electrical: scan input of u_output.header_data[264] 323.1 ps at SS against 320 after the eco stage's route moved its untouched net),
encap_pipe_eco-r5,encap_pipe,ECO signoff,112.1,0.0,9.6,0,0,3720.5,de2697d with the eco stage's 15% slew margin on r14's routed partition (SIGNOFF PASS 28 with --record; 42 slew buffers; worst slew 276.0 ps at SS),653
quinag_encap-r16,quinag_encap,global_route,-12.9,-23.6,-6.6,,,,de2697d (whole top flow on encap_pipe-r14's views; -205.4 ps before the repair; port_hold to s_axi_awready),
quinag_encap-r16,quinag_encap,route (extracted),29.0,0.0,-50.7,,20,,de2697d (route on 12 threads 75.5 min; hold -46.2 ps at SS; read_data[5] to s_axi_rdata[5]),
quinag_encap-r16,quinag_encap,eco round 1 (three sessions),-1.1,-1.1,0.7,,0,,de2697d (324 cells; stops on pipe1_wr_data[216]/SE and hdr3_data[107]/SE each listed the register's nets for a new session; third session 0 markers after 21 passes; flat timing PASS),
quinag_encap-r16,quinag_encap,final (eco round 2),14.3,0.0,6.1,0,0,,de2697d (425 hold and 3 slew buffers and 1 split driver; second session 0 markers after 7 passes; make view-hold PASS: outputs 0.69 to 1.44 ps worse at FF and 0.10 to 0.93 ps at SS; flat timing clock-groups floorplan-checks scan-shift PASS),
quinag_encap-r16,quinag_encap,signoff (make signoff-top with --record),14.3,0.0,6.1,0,0,2769.6,de2697d (SIGNOFF PASS 29; power 116.58 mW; IR drop 1.14%; worst data slew 0.3194 ns),1398
quinag_encap_eco-r7,quinag_encap,eco_hold on quinag_encap-r16 with encap_pipe_eco-r5 and its signoff,14.2,0.0,8.5,0,0,2773.3,de2697d (37 hold buffers; router 0 markers after 4 passes; flat timing PASS; view-hold-eco FAIL at SS: 168 header outputs up to 0.43 ps better; SIGNOFF PASS 29 with --record: setup +14.2 ps SS; hold +8.5 ps FF; 2773.3 um2),
encap_pipe_eco-r6,encap_pipe,ECO signoff,112.1,0.0,9.6,0,0,3720.5,8fb97f0: encap_pipe_eco-r5's layout with views whose early tables at the 512 header data outputs take the early path's own load growth (SIGNOFF PASS 28 with --record; figures equal eco-r5's),653
quinag_encap_eco-r8,quinag_encap,eco_hold on quinag_encap-r16 with encap_pipe_eco-r6 and its signoff,14.2,0.0,8.4,0,0,2773.3,8fb97f0 (37 hold buffers; router 0 markers after 4 passes; flat timing PASS; view-hold-eco PASS: outputs 0.69 to 1.49 ps worse at FF and 0.02 to 1.03 ps at SS; SIGNOFF PASS 29 with --record),1435
