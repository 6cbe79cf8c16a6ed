run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,util_pct,cells,note
001-lanes4,2026-12-22,synth,,,,,,,34105,LANES=4 at 13216a3: 24423 logic cells without buffers and ties; 4064 flops; 105 clock gates
001-lanes3,2026-12-22,synth,,,,,,,33319,LANES=3 at 13216a3: 24055 logic cells without buffers and ties; 4066 flops; 106 clock gates
001-lanes2,2026-12-22,synth,,,,,,,33158,LANES=2 at 13216a3: 23908 logic cells without buffers and ties; 4060 flops; 106 clock gates
002,2026-12-22,cts,-0.379,-0.914,-3.825,,,,44938,func slow setup and shift slow hold after the tree; scan 8 chains of 507-508; 1603 hold buffers from mixed-corner repair
003-r001,2026-12-22,place,-5.33,-168.07,,,,51.99,40296,polygon L die through detailed placement; placer congestion estimate 39.55% of tiles; two macro gaps of 39.84 um
004-r004,2026-12-22,place,-7.57,-238.66,,0,,52.04,39061,routability-driven placement at density 0.60; placer inflation +35.67%; global route usage 24.07%
004-r003,2026-12-22,place,-5.32,-40.29,,0,,52.04,39096,wire-length placement at density 0.70; global route usage 20.85%; 8 scan chains of 477
005-r005,2026-12-22,place,-2.70,-10.15,,0,,51.97,37578,committed config on the RTL with registered BIST compares; plan check inside the floorplan step; worst u_mbist.mismatch_q[1]; 8 chains of 486-487
006-base0,2026-12-22,place,-3.20,-54.67,,,,,38339,flood core at 64a4176 with one copy of the flow scripts and other RTL; worst flood register u_level_queue.occupied_below -1.04; worst u_mbist.mismatch_q
006-v5,2026-12-22,place,-2.92,-7.01,,,,,36503,flood core at 654dd05 with the same copies; worst flood register t_pend_q +1.54; worst u_mbist.mismatch_q
006-t1,2026-12-22,place,-0.58,-1.87,,,,,36354,repository flow on the working tree with the flood core at 654dd05; worst flood register u_level_queue.a_below_q +1.50; worst u_tile_sequencer.tile_count
005-r005-route,2026-12-22,route,-0.536,,-3.841,0,0,54.62,42121,tree with the scan run's trial settings; detailed route 0 violations and 0 antenna violations; nothing on TopMetal2
007-r005-feeds,2026-12-22,route,,,,,,,,static drop estimate on r005 at 0.02 toggles per ns (119 mW): worst 9.49 mV with feeds at y 529.2 and 6.69 mV at y 842.94; NB2 at the top of the short leg
008-ci-a3a15da,2026-12-22,place,0.78,0.00,,,,52.37,36128,.ci/run on a clean clone of a3a15da; slow corner with placement parasitics and ideal clocks; worst u_lb2 A_MEN; 8 chains of 490
009-t1,2026-12-23,cts,,,-2.936,,,,,tree with -no_insertion_delay and the root cells fixed at the bottom edge; flop skew 3.917 ns; 2932 hold buffers; hold figure from the repair log
009-t3,2026-12-23,cts,-0.17,-0.18,-0.33,,,,,builder balancing with the ctl gate moved onto the matching ungated net; flop skew 0.566 ns; SRAM pins +0.01 to +0.22 ns; 144 hold buffers; func slow setup and shift slow hold with placement parasitics
010,2026-12-23,final,-1.618,-103.9,-0.308,0,0,54.98,39561,frozen RTL e344da8 at the freeze outline; sign-off slow setup and worst hold over func and shift; router and antenna 0; KLayout deck 0 markers in the parts that ended (one extra-rule part still running after 2 h 20 min); drop 7.19 mV at 1.25 x; idle 28.0%; half rate 61.2%
013-ctsA,2026-12-23,cts,,,,,,,,macro gates at the root; builder delay buffers above the gates replaced by chains below them; -distance_between_buffers 100; latest subtree 4.114 ns (ungated subtree with 25 builder delay buffers left); 93 chain cells; no repair
013-ctsB,2026-12-23,cts,,,,,,,,as ctsA with -distance_between_buffers 200; ungated subtree's delay buffers removed and one root buffer after the mux; latest subtree 3.602 ns (BIST); 80 chain cells; 64 always-running clock cells; no repair
013-ctsC,2026-12-23,cts,,,,,,,,-distance_between_buffers 300 before the root buffer; latest subtree 4.015 ns; no repair
013-ctsD,2026-12-23,cts,,,,,,,,-distance_between_buffers 200 with -buf_list sg13g2_buf_8; latest subtree 3.761 ns; no repair
013-t13c,2026-12-23,grt,0.288,0.00,,0,,,,committed flow at c2798ad from the placement of t13b; flow's two-corner view after global-route repair; 1005 hold buffers after the tree; stopped during global-route hold repair
014-noeco,2026-12-23,final,-0.74,-1.72,-0.15,0,0,54.80,,routed database of run 014 before the ECO stage, finished in the working checkout; own single-corner OpenSTA with the flow's SPEF; idle 7.3%; half rate 54.8%; clock skew 0.971 ns
014,2026-12-23,final,-0.752,-6.96,-0.011,0,,54.80,39989,clean clone c2798ad to 83b5495 with the ECO stage; sign-off slow setup and worst hold over func and shift; 1468 hold cells; idle 7.3%; half rate 54.8%; drop 5.30 mV at 1.25 x; mutants 25 of 30; clock skew 0.963 ns
016-t1,2026-12-23,grt,0.129,0.00,-0.33,0,,,,5b363fe settings with the committed balancing step; flow's two-corner view after global-route repair; one corner loaded: setup -0.14 ns in clk at slow and hold -0.33 ns at fast; tree step insertion 3.853 ns and skew 0.606 ns (placement estimates)
016-t1b,2026-12-23,cts,,,,,,,,buffer at each root gate and leaf buffers beyond 150 um; insertion 3.172 ns; skew 0.716 ns; spread of subtree means 0.219 ns
016-v1,2026-12-23,cts,,,,,,,,leaf buffers beyond 300 um; insertion 3.181 ns; skew 0.833 ns; spread 0.180 ns
016-v2,2026-12-23,cts,,,,,,,,whole leaf buffered beyond 200 um (kept); insertion 3.177 ns; skew 0.716 ns; spread 0.219 ns
015,2026-12-23,eco,-0.195,-0.298,-0.013,,0,,,ECO stage on run 014 routed database in sign-off's view (one corner a session); sign-off timing only; 11 repair buffers and 33 hold cells; slew 0 and fanout 0 over; capacitance 1 pin at 301.9 fF; stage 55 min on 4 threads
017,2026-12-23,final,-0.244,-1.607,-0.044,0,,,,clean clone 5b363fe moved to 120c771 during detailed routing (no input of the earlier stages changed); sign-off slow setup and worst hold over func and shift (slow -0.044 at 5 RL inputs, fast -0.005 at one); no slew, capacitance, fanout or clock-pin slew miss; 1306 hold cells; clock skew 0.620 ns, subtree spread 0.272 ns, insertion 3.247 ns
018-gap,2026-12-23,grt,-0.506,,-0.105,,,,,run 017 5_1_grt.odb in sign-off's views on the fitted estimate (layer_rc.tcl alone: -0.008); routed 5_2_route.odb -1.420 at u_lb0 A_ADDR[2]; 20 worst routed endpoints 0.559 ns apart (1.085 with layer_rc.tcl)
018a,2026-12-23,grt,0.118,,-0.166,0,,,,global route from run 017 4_cts.odb; one hold round on the global-route estimate; 167 hold cells; fast hold 30 ends; 58 min on 3 threads
018,2026-12-23,grt,0.118,,-0.054,0,,,,global route from run 017 4_cts.odb with flow/grt_repair.tcl; sign-off's views on the fitted estimate; slow hold +0.100; fast hold -0.054 at 2 ends; 223 hold cells; 21 min on 3 threads; no detailed route
019,2026-12-23,mutants,,,,,,,,mutant check on the RTL at 6a348cc: 25 of 30 over all modules and 17 of 20 control; proofs of 10 12 13 24 91 100 104 stop at fixed 20 s and 19 s CPU limits undecided also with patience 10; 14 proved to change an output in latency only; 847 s at 4 jobs
020,2026-12-23,eco,-0.056,-0.101,0.031,,0,,,ECO loop at 8ceeb11 on a copy of run 017's routed database with 4 threads; sign-off timing group only; 3 rounds then antenna repair (stopped at the round limit with setup the only miss); hold +0.031 ns at every corner; no electrical or clock-pin slew miss (worst 132.9 ps); own clock tree skew 0.541 ns spread 0.135 ns insertion 3.216 ns; 1309 hold cells (29 from the ECO); stage 122 min
021,2026-12-23,cts,,,,,,,,run 017 3_place.odb through the tree with flow/clock_level.tcl; placement estimates at slow; insertion 3.172 ns; skew 0.481 ns; spread of subtree means 0.135 ns; 865 hold cells in the tree repair
022-base,2026-12-23,cts,-1.418,,,,,,,flood valid-flag RTL at e2c8891 with wire-length placement; slow sign-off mode on placement estimates; 116 rebuffer cells incl. a 55-cell chain from x_pix_q[0]
022-td,2026-12-23,route,-0.582,,-0.287,,,,,same RTL with timing-driven placement; tree step +0.204 ns and 0 rebuffer cells; global route (stock repair) +0.094 on the fitted estimate; routed before the ECO in sign-off's view: 7 failing endpoints all at LB0 and LB1 address pins; 4 threads
022-int,2026-12-23,grt,0.030,,0.033,0,,,,every change of runs 018 to 022 at 470df19; global route in sign-off's views before repair -0.003 ns setup; after repair setup +0.030 and hold met at every corner (slow +0.061 fast +0.033); 6 threads
022-td-eco,2026-12-23,eco,0.038,,-0.000,,,,,trial td after the ECO loop's first round in its own sign-off-matched view (not sign-off): hold -0.0004 ns at 1 endpoint; skew 0.563 ns spread 0.151 ns insertion 3.354 ns; 0 electrical misses; 1343 hold cells; second round not finished
022-td-eco2,2026-12-23,eco,0.040,,0.031,,,,,trial td after the ECO loop's second round in its own sign-off-matched view (not sign-off): every figure met and the loop stopped itself; skew 0.563 ns spread 0.151 ns insertion 3.354 ns; 0 electrical misses; 1356 hold cells; antenna repair and final step not finished at landing
023,2026-12-24,mutants,,,,,,,,mutant check on the bench at 5495c37 with the RTL unchanged: 25 of 30 over all modules and 17 of 20 control; survivors 10 12 13 14 24 as before; the bench adds STATUS and TILE_COUNT reads during traffic and the input hold with both tile buffers full; a hierarchical check of the macro pins was refused by bench/inside and not kept; 512 s at 4 jobs
024-eco1,2026-12-24,eco,0.013,,0.023,,,,,closing run's first ECO pass (flow files of bc0a753) in its own sign-off-matched view: every figure met after two rounds; sign-off then failed electrical at u_rl A_DOUT[3] 64.76 fF against 64 (timer's count passed it); 10 threads
024,2026-12-24,signoff,0.013,0,0.021,0,0,53.82,34625,closing run from an empty build at bc0a753 with the ECO stage run again at a786687 on the same routed database; SIGNOFF OPEN with 29 checks passed and mutants open at 25 of 30 against 26; own checks pass; clock tree skew 0.567 spread 0.141 insertion 3.403 ns; no release; 10 threads
024-release,2026-12-24,release,0.013,0,0.021,0,0,53.82,34625,release run (signoff --release -j 10) on run 024's build at 4513eac: SIGNOFF FAIL with 30 passed and mutants the one failed bar (25 of 30 against 26); record passes; release 1.0 made from run 024 and not signed off; 10 threads
025-eco,2026-12-24,eco,0.011,,0.019,,,,,release 1.1 box-limit ECO on run 024's final database: ECO stage 175 cells added 58 removed 323 nets rerouted 21 scan flops stitched; 1.0's loop round 0 read the edited database (setup 0.011 hold 0.009 ns 11 fanout misses) and round 1 met every figure (11 fanout buffers 9 hold cells); 10 threads
025,2026-12-24,signoff,0.011,0,0.019,0,0,53.86,34760,release 1.1 sign-off of mtf_eco: SIGNOFF OPEN with 30 checks passed and mutants open at 25 of 30 against 26; frozen ports pins pin order outline pass (195 added 58 removed 0 moved 0 resized); equiv against the resynthesized patched RTL passes; own checks pass; clock tree skew 0.562 spread 0.140 insertion 3.404 ns
026-1.0,2026-12-24,signoff,0.013,0,0.021,0,0,53.82,34625,release chain (make signoff at f1d8901) from an empty build: release 1.0's flow in 149.8 min at 10 threads and its sign-off at -j 4 beside release 1.1's ECO stage; SIGNOFF OPEN with 29 passed and mutants open; final DEF and signoff.csv rows equal to run 024's; own checks equal
026-1.1,2026-12-24,signoff,0.011,0,0.019,0,0,53.86,34760,release chain: release 1.1's ECO stage 41.2 min on run 026's 1.0 database and sign-off 39.8 min; SIGNOFF OPEN with 30 passed and mutants open; final DEF eco lines frozen figures and signoff.csv rows equal to run 025's; 74 view checks pass; chain 4 h 19 min with every part passed
027,2026-12-24,signoff,0.011,0,0.017,0,0,54.00,35280,release 1.2 spare cells on run 026's release 1.1 database: 26 groups of 20 cells; tie nets routed with every 1.1 wire held (0 violations); stage 18.9 min at 10 threads; SIGNOFF OPEN with 30 passed and mutants open; frozen 468 added 0 removed 0 moved 130 nets rerouted (the tie nets); own checks and 74 view checks pass
028-1.0,2026-12-25,signoff,0.013,0,0.021,0,0,53.82,34625,release chain by dependency (make signoff at ad3ab51) from an empty build: release 1.0's flow 166.9 min at 10 threads (17 min more than run 026 beside other work) and its sign-off 39.1 min at -j 4 beside release 1.1's ECO stage; SIGNOFF OPEN with 29 passed and mutants open; final DEF eco lines signoff.csv rows and own checks equal to run 026's
028-1.1,2026-12-25,signoff,0.011,0,0.019,0,0,53.86,34760,release chain: release 1.1's ECO stage 41.6 min and sign-off 37.8 min at -j 4 beside release 1.2's stage and sign-off; SIGNOFF OPEN with 30 passed and mutants open; final DEF eco lines frozen figures signoff.csv rows and own checks equal to run 026's
028-1.2,2026-12-25,signoff,0.011,0,0.017,0,0,54.00,35280,release chain: release 1.2's spare stage 19.0 min and sign-off 35.8 min at -j 10; SIGNOFF OPEN with 30 passed and mutants open; final DEF stage check frozen figures signoff.csv rows own checks group table and 74 view checks equal to run 027's; chain 4 h 36 min with every part passed
029,2026-12-25,signoff,0.011,0,0.017,0,0,54.00,35280,release 1.3 metal-only change on run 027's release 1.2 database at 5f57837 (stage 43 min at 2 threads: 15 gates and 3 flops from 23 spares incl. 3 diodes; 63 nets changed or new; 0 routing violations; 0 antennas); SIGNOFF OPEN with 30 passed and mutants open; frozen 0 added removed resized moved and 62 nets rerouted; masks Metal1-Metal5 and Via1-Via4 (Metal1 via pads only); own checks pass; 74 view checks pass
030-1.0,2026-12-25,signoff,0.013,0,0.021,0,0,53.82,34625,release chain with release 1.3 (make signoff at a0b5338) from an empty build: release 1.0's flow 142.6 min at 10 threads and its sign-off 40.4 min at -j 4; SIGNOFF OPEN with 29 passed and mutants open (25 of 30 again under sign-off 1.6d); final DEF eco lines signoff.csv rows and own checks equal to run 028's
030-1.1,2026-12-25,signoff,0.011,0,0.019,0,0,53.86,34760,release chain: release 1.1's ECO stage 35.4 min and sign-off 42.0 min at -j 4; SIGNOFF OPEN with 30 passed and mutants open; final DEF eco lines frozen figures signoff.csv rows and own checks equal to run 028's
030-1.2,2026-12-25,signoff,0.011,0,0.017,0,0,54.00,35280,release chain: release 1.2's spare stage 16.7 min and sign-off 42.0 min at -j 4; SIGNOFF OPEN with 30 passed and mutants open; final DEF stage check frozen figures signoff.csv rows own checks and group table equal to run 028's
030-1.3,2026-12-25,signoff,0.011,0,0.017,0,0,54.00,35280,release chain: release 1.3's metal stage 38.6 min at its pinned 2 threads and sign-off 32.3 min at -j 4; SIGNOFF OPEN with 30 passed and mutants open; final DEF stage check spares in use new-path hold frozen figures (62 nets) signoff.csv rows own checks masks and 74 view checks equal to run 029's; chain 4 h 29 min with every part passed
033-1.4,2026-12-25,signoff,0.102,0,0.005,0,0,53.34,34769,release 1.4 (make signoff-1.4 from a clean clone of b275195 resumed at da4871a after the spare stage check's diode fanout): flow 154.0 min at 10 threads and spare stage 30.2; sign-off 68.1 min at -j 10 SIGNOFF OPEN with 30 passed and mutants open (25 of 30 with release 1.1's survivors); cells 18.41 mW and clock network 9.26 mW at full load against 24.44 and 14.90 in release 1.3; clock 3.475/0.548/0.148 ns; 0 registers unclocked in shift
034-1.4,2026-12-26,signoff,0.102,0,0.005,0,0,53.34,34769,release 1.4 again (make signoff-1.4 from a clean clone of 8bd99ed in one go): every part passed in 4 h 39 min (flow 167.1 min at 10 threads and spare stage 30.2; sign-off 75.1 min at -j 10); databases DEFs and netlists byte-equal to run 033 and GDS shapes equal; SIGNOFF OPEN with 30 passed and mutants open (25 of 30 again); signoff.csv figures own checks power breakdown and 74 view checks equal to run 033
035-1.4,2026-12-26,final,-0.680,-15.03,0.034,0,,,,release 1.4 with a diode at each macro pin (third attempt at 4ddc870; flow stage by stage at 10 threads): ECO loop ended -0.680 ns setup at 56 A_BIST_DIN pins after repair_design buffered nets the timer read over the fanout limit with their diodes; strict GDS antenna check on the flow GDS PASS with 0 gates in 25.1 min; sign-off on the flow database slack FAIL -0.67985 and its DRC LVS and antenna cut off by a machine shutdown; no spare stage; wns/tns from sign-off slack and hold from the flow final report; drc util and cells not recorded
036-1.4,2026-12-27,signoff,0.262,0,0.003,0,0,,34474,release 1.4 with macro diodes outside the fanout count (make signoff-1.4 from an empty build at 729e7fa; spare stage again at be1f3c0; ECO stage and final steps again at 03e4115 with the antenna margin step; chain resumed at 0b59bcb): SIGNOFF OPEN with 30 passed and mutants open; GDS antenna check PASS with 0 gates in 29.7 min; every own check and view check passed; cells 18.36 mW and clock network 9.17 mW at full load; clock 3.405/0.587/0.140 ns; cells counted from the final report without fill and antenna cells and macros; util not recorded
