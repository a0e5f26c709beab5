run,date,commit,stage,WNS,TNS,hold,overflow,DRC count,area
pdn_rails_and_pads,2026-12-24,da08055,pdn,-,-,-,-,-,-
place_legalization_a,2026-12-24,a0b5aea,place,-0.912,-1.8,-,1.073,-,-
place_legalization_b,2026-12-24,a0b5aea,place,0.000,0.0,-,-,-,-
place_legalization_c,2026-12-24,a0b5aea,place,-0.074,-0.074,-0.581,1.091,-,879643
place_chip_d,2026-12-24,a0b5aea,place,-0.065,-0.344,-0.523,1.071,-,946745
place_chip_e,2026-12-24,a0b5aea,place,-0.058,-0.331,-0.523,1.071,-,957301
place_chip_h,2026-12-24,bbede2c,place,0.000,0.000,-0.519,1.072,-,956943
place_chip_j,2026-12-24,a000129,place,-0.189,-0.192,-0.557,1.094,-,909208
place_chip_k,2026-12-24,4fd9946,place,0.000,0.000,-0.557,1.094,-,909216
place_chip_l,2026-12-24,4fd9946,place,0.000,0.000,-0.575,1.069,-,907320
floorplan_check,2026-12-24,4fd9946,floorplan-check,-,-,-,-,-,-
cts_clock_tree_b,2026-12-24,0790bc8,cts,-4.100,-24.58,-3.070,-,-,981275
cts_clock_tree_c,2026-12-24,0790bc8,cts,-3.980,-23.41,-5.080,-,-,1023220
route_macro_crossings_a,2026-12-24,0790bc8,global route,-,-,-,15699,-,-
route_macro_crossings_b,2026-12-24,0790bc8,global route,-5.700,-1783.85,-7.070,1661,-,-
route_macro_crossings_c,2026-12-24,0790bc8,detailed route (stopped in pass 9),-,-,-,1661,2364,-
route_macro_crossings_d,2026-12-24,0790bc8,detailed route (6 passes; GRT-0232 after it; no database),-,-,-,1661,2568,-
route_bank_regions_a,2026-12-24,c11e1d6,detailed route (3 passes; script stopped before writing the database),-5.780,-1679.49,-,1594,3801,1031539
route_bank_regions_b,2026-12-24,ae07d7a,place (120 um channels; 554 nets across a macro),0.060,0.00,-,-,-,-
route_bank_regions_c,2026-12-24,ae07d7a,global route (150 um channels and bank regions),-5.430,-124.80,-7.080,324,-,1022371
route_bank_regions_d,2026-12-24,ff4ef6e,detailed route (stopped after pass 11),-0.830,-3.72,-,331,404,-
route_bank_regions_e,2026-12-24,ff4ef6e,detailed route (6 passes and 2 antenna rounds),-3.060,-65.04,-1.624,331,1587,-
signoff_full_a,2026-12-24,ff4ef6e,sign-off on route_bank_regions_e (seal ring drawn rotated; stopped in drc),-3.060,-65.04,-6.761,331,-,1031234
signoff_full_b,2026-12-24,ff4ef6e,sign-off on route_bank_regions_e (recorded; 523 router markers),-3.060,-65.04,-6.761,331,523,1031234
eco_routed_a,2026-12-24,ff4ef6e,ECO on route_bank_regions_e (all cells free; 13659 nets rerouted; stopped in route),-0.006,-,-2.440,-,-,-
eco_routed_b,2026-12-24,ff4ef6e,ECO on route_bank_regions_e (9469 nets rerouted; stopped in route),-,-,-,-,-,-
eco_routed_c,2026-12-24,ff4ef6e,ECO on route_bank_regions_e (9542 nets rerouted; stopped in route),-,-,-,-,-,-
eco_routed_d,2026-12-24,ff4ef6e,ECO on route_bank_regions_e (4357 nets rerouted; stopped after router pass 10),-0.006,-,-2.440,-,361,-
route_clock_scan_f,2026-12-24,032979b,global route (clock fanout split; no clock detours; stopped in router pass 0),-1.630,-,-6.870,298,-,-
route_clock_scan_g,2026-12-24,032979b,detailed route (sensor and result chain ends; running at pass 10),-1.520,-4.93,-6.730,302,415,-
closure_floorplan_h,2026-12-24,d98f21f,detailed route (die 3020 x 2700; row halo; map channel 82.6 um; shared ties; 12 passes then an antenna round),-0.440,-2.80,-,220,293,-
closure_rtl_k,2026-12-25,dde3bd7,detailed route (names kept through synthesis; clock on Metal4 and Metal5; 12 passes),-0.260,-0.49,-,158,184,-
closure_rtl_k_eco,2026-12-25,2d35103,final (ECO in one two-corner session and its route; sign-off figures of signoff_k_final),-1.601,-52.08,-0.201,158,165,962327
closure_clock_m,2026-12-25,e6207fd,global route (clock wires repeated every 300 um; stopped in detailed route pass 1),-1.220,-2.33,-,176,-,-
closure_route_n,2026-12-25,40b8308,detailed route (Metal2 and Metal4 blocked over the macros; CUGR; 12 passes),-0.260,-0.49,-,158,219,-
closure_route_n_eco,2026-12-25,626e96c,final (ECO with per-corner extraction and Steiner estimates of changed nets; one antenna round; figures of signoff_n_part),-4.144,-163.6,-0.150,158,349,959406
closure_fastroute_p,2026-12-25,ecb5e6c,detailed route (global route by FastRoute; 12 passes),-0.880,-1.39,-,47,4,-
closure_fastroute_p_eco,2026-12-25,ecb5e6c,final (ECO and its route with one antenna round; figures of signoff_p_part),-0.726,-9.64,-0.107,47,6,949802
closure_eco_q,2026-12-25,234c00e,detailed route (pad straps clear of the other net; otherwise as run p; 12 passes),-0.880,-1.39,-,47,4,-
closure_eco_q_final,2026-12-25,234c00e,final (two ECO rounds; via stacks under router shorts removed; TopMetal2 IR ECO; figures of signoff_q),-0.108,-0.128,0.036,47,0,951890
closure_r_groute,2026-12-25,f86aacb,global route (flow of run q: clock routes on Metal4 and Metal5),-0.880,-,-,47,-,-
closure_s_groute,2026-12-25,3b14168,global route (clock routes on Metal3 to Metal5; SRAM views with their limits),-0.250,-,-,0,-,-
closure_r_final,2026-12-25,f86aacb+de956e1+1faaca5,final (ECO rounds of de956e1 and 1faaca5; clock balance with cloned gates in round 2; figures of signoff_r_part; clk_core skew 2.130 ns),-0.017,-,-0.081,47,8,-
closure_s_final,2026-12-25,3b14168+4a25ebf+1faaca5,final (ECO rounds of 4a25ebf and 1faaca5; clock balance with cloned gates; figures of signoff_s_part; clk_core skew 1.639 ns),-0.310,-0.310,0.033,0,4,-
place_banks_b,2026-12-25,45be7f6 with bank cells moved into their channels (not kept),place,-2.600,-245.87,-,-,-,-
place_pins_a,2026-12-25,3b14168,place (place.tcl of bcffd9c of branch closure-u; that commit is not in the repository and no main commit holds it: 45be7f6 with the bank regions dropped and drivers of one SRAM pin moved in front of it),0.230,0.0,-,-,-,-
place_pins_a_groute,2026-12-25,3b14168,global route (place.tcl of bcffd9c of branch closure-u; that commit is not in the repository and no main commit holds it),-1.290,-2.02,-,0,-,-
closure_t_groute,2026-12-25,f097447,global route (same inputs and figures as closure_s),-0.250,-0.57,-,0,-,-
closure_t_final,2026-12-26,f097447+45be7f6,final (ECO with 45be7f6: SRAM lead behind the branch root in every round; no routed balance; buffers in front of single SRAM pins; figures of signoff_t; clk_core skew 1.439 ns),0.229,0.0,0.044,0,6,960894
closure_u_final,2026-12-26,45be7f6,final (built from 32d900c of branch closure-u; not in the repository and on no main commit: 45be7f6 with the bank regions dropped and SRAM-pin drivers and the APB reset synchronizer moved in placement (the synchronizer to the APB slave); flow's own reports; clk_core skew 1.778 ns and clk_apb 0.007 ns; sign-off not finished at landing),0.000,0.0,-0.050,-,-,-
closure_v_final,2026-12-26,aa59993,final (built from a551abe of branch rc-v; not in the repository: aa59993 with signoff/pending emptied; ECO of 3fd44f3 on run t's placement; figures of signoff_vr; antenna 1 net; 7 slew misses; clk_core skew 1.543 ns; clk_apb 0.682 ns),0.017,0.0,-0.018,0,6,957301
closure_w_groute,2026-12-26,9f9eca5,global route (built from 6ee615b of branch rc-w; not in the repository: 9f9eca5 with signoff/pending emptied; APB reset synchronizer at the APB slave; -2.20 ns before its repair),-1.900,-3.66,-,0,-,-
closure_w_final,2026-12-26,9f9eca5,final (built from 6ee615b of branch rc-w; not in the repository: 9f9eca5 with signoff/pending emptied; ECO of 3fd44f3; figures of signoff_w; antenna 2 nets; 1 slew miss at the SRAM branch root's input; clk_core skew 1.897 ns; clk_apb 0.006 ns),0.153,0.0,0.045,0,6,955461
cts_clone,2026-12-26,c2858e0,clock tree (built from d30f44e of branch gate-clone; not in the repository and on no main commit: c2858e0 with the clock gate clone in flow/cts.tcl and flow/config.tcl; run w's stitched database; the peak picker's clock gate cloned for the gate allocator's 174 registers; latest clk_core pin 3.882 ns estimated against 3.166 ns without the clone; not merged),-0.490,-0.84,-1.23,-,-,-
eco_w2,2026-12-26,9f9eca5,ECO round 2 on run w's round 1 (built from 99c868b of branch eco-root; not in the repository and on no main commit: 9f9eca5 with a buffer in front of the SRAM branch root in flow/eco.tcl and flow/config.tcl; three antenna rounds; sign-off antenna and electrical and slack only: antenna 1 net; 3 slew pins; hold -0.112 ns at fast; not merged),-,-,-0.112,-,12,-
gate_place,2026-12-26,-,clock tree (every clock gate over 100 um from its loads' centre moved there after global placement; flow not committed; the tree builder moved the gates again and the latest clk_core pin stayed at 3.166 ns estimated),-,-,-,-,-,-
eco_x,2026-12-26,ef2ec0d,ECO round 1 alone on run w's detailed route (Metal1 adjustment 0.9 of the ECO's incremental global route: 68 antenna nets after the route against 64 and 4 after the antenna round against 5; taken out by 6a81922; then the antenna buffers of 9741486 on its result: 4 pins to 0),-,-,-,-,3,-
closure_x_final,2026-12-26,9741486,final (built from 335b27c of branch rc-x; not in the repository: 9741486 with signoff/pending emptied; buffer beside the clk_core pad; antenna buffers; figures of signoff_x; slew 12 pins at slow; clk_core skew 1.898 ns; antenna 0),-0.004,-0.004,-0.018,0,-,956746
closure_y_final,2026-12-26,ef7629b,final (built from 97f6ff3 of branch rc-y; not in the repository: ef7629b with signoff/pending emptied; run x's detailed route; the ECO moves the SRAM branch root onto the pad buffer's net: lead 0.604 ns; figures of signoff_y; slew 15 pins at slow with the root's input at 1.216 ns; not merged),-0.079,-0.087,-,0,-,-
cts_alloc,2026-12-26,1b66be1,clock tree and global route (run x's stitched database; the gate allocator's leaves fed from the picker's clock gate by a buffered path of their own; largest guide excess on the picker's tree 59 um against 1344 um on run x; not merged),-,-,-,-,-,-
closure_alloc,2026-12-26,1b66be1,detailed route (make signoff in a clone of branch cts-alloc-path; stopped in ECO round 1; allocator's latest clock pin 4.024 ns extracted against 3.830 ns on run x's route: one leaf 620 um from its fanout buffer; not merged),-,-,-,-,-,-
closure_z_final,2026-12-26,e9ea312,final (built from 5b3c599 of branch rc-z; not in the repository: e9ea312 with signoff/pending emptied; run x's build from ECO round 2; final ECO round on round 2's extraction: 31 hold buffers and 2 repeaters resized; figures of signoff_z: SIGNOFF PASS; clk_core skew 1.896 ns),0.131,0,0.093,0,-,957279
release_z,2026-12-26,e9ea312,release (built from 5b3c599 of branch rc-z; not in the repository: e9ea312 with signoff/pending emptied; signoff run --release on closure_z's build: SIGNOFF PASS; 30 passed; release 1.0),0.131,0,0.093,0,-,957279
alloc_route,2026-12-26,f5f124e,detailed route (clock tree to detailed route of branch cts-alloc-path's second commit on run x's stitched database: allocator's leaves west of the gate grouped by x; allocator's latest clock pin 3.335 ns extracted; 1.569 ns from earliest to latest counted pin against 2.096 ns on run x's route),-,-,-,-,-,-
closure_alloc2,2026-12-26,b34daea,sign-off (built from 77fda0a of branch cts-alloc-path; not in the repository: f5f124e with signoff/pending emptied as in main's merge b34daea; run alloc_route's detailed route; stopped in sign-off before drc and lvs; setup -0.032 ns on fine_bank[7] B_DIN[13] behind a surplus hold buffer; clk_macro_leaf_12/A 1.022 ns of slew; clk_core skew 1.368 ns by hand),-0.032,-0.032,-,0,-,-
closure_ae,2026-12-26,d382fa4,final (closure_alloc2's build from ECO round 2; final round without pin swaps and with the SRAM split buffer upsized; figures of signoff_ae: SIGNOFF PASS; clk_core skew 1.530 ns: own clock report fails),0.212,0,0.093,0,-,957060
closure_ae2,2026-12-26,ae03c8d,final (as closure_ae with a second sg13g2_buf_8 for the far leaves and hold buffers stepped down on the extraction; flow's own setup +0.043 ns; clk_core skew 1.453 ns by hand; clk_macro_leaf_12/A 1.072 ns of slew; stopped before sign-off),0.043,0,-,0,-,-
closure_ae3_final,2026-12-27,058b344,final (as closure_ae2 with the far leaves' buffer a sg13g2_buf_16; figures of signoff_ae3: SIGNOFF PASS; every own script of make signoff passes: clk_core skew 1.445 ns),0.209,0,0.057,0,-,957027
release_ae3,2026-12-27,058b344,release (signoff run --release on closure_ae3's build: SIGNOFF PASS; 30 passed; release 1.1),0.209,0,0.057,0,-,957027
clock_trunk_a,2026-12-27,038ff19,final (branch clock-trunk from closure_ae3's stitched database: buffered clk_core trunk with 29 taps; flow's own routed timing of mode func; every clock target met; clk_core skew 1.224 ns; signoff_trunk without --record: every check but record passed (setup +0.210 ns; hold +0.089 ns)),0.086,0,0.081,0,-,959242
closure_empty,2026-12-27,6a517b8,sign-off (make signoff from an empty build folder in a clean clone; figures of signoff_empty: SIGNOFF PASS; databases byte for byte those of closure_ae3),0.209,0,0.057,0,-,957027
closure_rel12_cts,2026-12-27,cba6a7c,clock tree (make signoff from an empty build folder in a clean clone; trunk with 29 taps and 57 delay cells; SRAM tap with one delay cell; placement estimates: lead 0.601 ns; clk_core skew 0.902 ns; worst clock network pin 0.351 ns),-0.92,-4.71,-,-,-,933188
closure_rel12_groute,2026-12-27,cba6a7c,global route (after its setup repair),-0.15,-0.37,-,0,-,-
closure_rel12_route,2026-12-27,cba6a7c,detailed route (flow's timing of func on the extraction with both corners; clock report: lead 0.588 ns; clk_core skew 1.380 ns; clk_trunk_c3_x2365_mid/A 0.877 ns over the 0.5 ns clock-path limit),-1.36,-5.30,-,0,3,-
closure_rel12_final,2026-12-27,d6c835e,final (clone fast-forwarded from cba6a7c during ECO round 1; one clock net split by the final ECO round; figures of signoff_rel12: SIGNOFF PASS; every own script of make signoff passes: clk_core skew 1.050 ns; lead 0.591 ns; worst clock network pin 0.364 ns),0.307,0,0.089,0,0,955581
ir_before,2026-12-27,d6c835e,power ir and slack (signoff run --only power;ir;slack on closure_rel12's fixed.odb ahead of the IR ECO: VDD 0.311%; VSS 0.199%),0.311,0,0.089,-,-,-
release_rel12,2026-12-27,d6c835e,release (signoff run --release on closure_rel12's build: SIGNOFF PASS; 30 passed; release 1.2),0.307,0,0.089,0,0,955581
closure_rel13_groute,2026-12-27,c09ec81,global route (after its setup repair and the incremental reroute; -1.80 before the repair),-2.05,-7.54,-,0,-,-
closure_rel13_route,2026-12-27,c09ec81,detailed route (flow's timing of func at the start of ECO round 1; lead 0.559 ns),-2.40,-,-,0,6,-
closure_rel13_eco3,2026-12-28,e2f18a0,final ECO round (92 shorts over the gate map SRAM; final fixes stopped),-,-,-,-,92,-
signoff_rel13a,2026-12-28,a2c6098,sign-off of the first final database (marker route on a full global route; SIGNOFF FAIL: electrical 6 pins at 1.03 ns; 28 passed),0.188,0,0.099,0,0,960705
signoff_rel13b,2026-12-28,9ba8236,sign-off of the second final database (two long-net buffer nets split; electrical failed on net20308 at 1.147 ns; stopped before its end),-,-,-,0,-,-
closure_rel13_final,2026-12-28,783100a,final (marker route in two passes; figures of signoff_rel13: SIGNOFF PASS),0.204,0,0.099,0,0,960988
ir_before_rel13,2026-12-28,783100a,power ir and slack (signoff run --only power;ir;slack on closure_rel13's fixed.odb ahead of the IR ECO: VDD 0.299%; VSS 0.200%),0.208,0,0.099,-,-,-
release_rel13,2026-12-28,783100a,release (signoff run --release on closure_rel13's build: SIGNOFF PASS; 30 passed; release 1.3),0.204,0,0.099,0,0,960988
pad_ring_rel13,2026-12-28,d372b45,pad ring DRC on the power grid stage of release 1.3's scripts (make pad-drc-pdn's script: kit main deck Cnt.b 164; TV2.a 448; TV2.b 1500; maximal deck 0),-,-,-,-,2112,-
pad_ring_r15,2026-12-28,48fca4f,pad ring DRC on the power grid stage (make pad-drc-pdn: main and maximal decks clean),-,-,-,-,0,-
closure_r15_groute,2026-12-28,48fca4f,global route (after its setup repair; die 3020 x 2710 um; empty build folder),-1.69,-3.03,-,22,-,-
closure_r15_route,2026-12-28,48fca4f,detailed route (flow's timing of func at the start of ECO round 1; lead 0.554 ns moved to 0.630 ns),-2.87,-,-,0,1,-
closure_r15_final,2026-12-28,48fca4f,final (figures of signoff_r15 without --record: SIGNOFF FAIL on antenna; slack and record; 27 passed; pad ring clean in both decks; clk_apb skew 0.611 ns),-0.126,-0.126,0.106,0,0,957312
eco_r15_final,2026-12-28,e954b28,final (final ECO round; marker stage and IR ECO of e954b28 on closure_r15 eco2.odb; figures of signoff_r15b without --record: antenna none; clk_apb skew 0.611 ns unchanged),0.291,0,0.106,-,1,-
closure_r16_groute,2026-12-28,e954b28,global route (after its setup repair; empty build folder),-2.14,-,-,23,-,-
closure_r16_route,2026-12-28,e954b28,detailed route (43 antenna violations before ECO round 1),-,-,-,-,2,-
closure_r16_final,2026-12-28,ffc4a1b,final (clock report: clk_apb skew 0.013 ns; clk_core skew 1.546 ns over 1.500; sign-off run cut off by a machine stop),-,-,-,-,2,-
closure_r17_groute,2026-12-28,2794bce,global route (after its setup repair; empty build folder),-2.46,-2.76,-,22,-,-
closure_r17_route,2026-12-28,2794bce,detailed route (44 antenna violations; flow's timing at the start of ECO round 1),-1.88,-,-,-,1,-
closure_r17_final,2026-12-29,f6efb3a,final (signoff_r17 with --record: SIGNOFF PASS; own scripts pass; pad ring clean in both decks; every clock target met),0.450,0,0.107,-,0,955683
ir_before_r17,2026-12-29,f6efb3a,power ir and slack (signoff run --only power;ir;slack on closure_r17's fixed.odb ahead of the IR ECO: VDD 0.307%; VSS 0.208%),0.454,0,0.107,-,-,-
release_r17,2026-12-29,4b667b6,release (signoff run --release on closure_r17's build: SIGNOFF PASS; 30 passed; release 1.4),0.450,0,0.107,-,0,955683
