run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
ctx-outline-1,topaz_ctx,3_place,-0.048,-0.104,-0.590,,,577155,39985,uncommitted,first outline 848.16 x 1357.02 um core; rows 56.0% full against 53 +-3
ctx-outline-2,topaz_ctx,3_place,-1.215,-5.907,-0.598,,,573857,39486,uncommitted,core 869.28 x 1391.04 um; rows 52.7% full; RTL resynthesized in between; weak drivers on long nets unrepaired
ctx-placed-repair,topaz_ctx,3_place,0.151,0.000,-0.598,,,573935,39491,uncommitted,repair_timing -setup after repair_design; 4 resized and 5 buffers
rx-repair-all,topaz_rx,3_4_place_resized,-4.137,-9760.3,,,,,,uncommitted,repair_timing on all 4834 violating endpoints stopped after 460 iterations (12 min); logic depth in replica_sub
rx-place-1,topaz_rx,3_place,-4.062,-8401.9,-0.602,,,1004170,68875,uncommitted,band 653.94 um from the top's own cells at 50%; rows 49.8% full; repair on the worst 5% of endpoints
ctx-root-gate,topaz_ctx,3_place,0.148,0.000,-0.591,,,574305,39542,uncommitted,bank clock gate fixed beside the core_clk pin; rows 52.8% full; reference for the top's views
rx-place-2,topaz_rx,3_place,-3.073,-3311.1,-0.742,,,982684,65563,uncommitted,committed rtl/files_rx.f and newer top RTL; rows 48.7% full; replica_sub and scheduler logic depth
ctx-outline-3,topaz_ctx,3_3_place_gp,-0.434,-2.885,,,,483071,33037,uncommitted,ci-place on the shrunk partition RTL (35009 cells at synthesis); rows 44.4% full; the check failed as it should
ctx-place-5,topaz_ctx,3_place,0.117,0.000,-0.580,,,482785,33026,uncommitted,core 802.56 x 1285.20 um from the shrunk RTL; rows 53.0% full; gp WNS -0.744 before repair
rx-place-3,topaz_rx,3_place,-3.562,-2777.0,-0.611,,,922113,59041,uncommitted,partitions 822.72 x 1307.88 um; band 687.96 um; top RTL shrank to 92454 cells; rows 47.0% full at the edge of 50 +-3
rx-place-4,topaz_rx,3_place,-3.090,-3245.4,-0.467,,,936762,59675,uncommitted,band 650.16 um from 0.922 mm2 placed; rows 51.1% full; replica_sub 2234 and scheduler 277 violating endpoints
ctx-place-6,topaz_ctx,3_place,0.120,0.000,,,,482785,33026,89e6a26,clean build of the frozen commit at 8 threads; rows 53.0% full; floorplan check passes
rx-place-5,topaz_rx,3_place,-2.120,-1176.4,,,,944413,58027,89e6a26,retimed top RTL; die 3421.92 x 1995.84 um; rows 51.5% full; worst endpoint u_replica_sub.g_queue[0].total_q_q; 1669 violating endpoints
ctx-route-1,topaz_ctx,6_final,0.240,0.000,-0.120,0,0,,,d7a4762,no scan; signoff slack setup -0.102 func slow and hold -0.133 fast; margins raised to 0.20/0.10
ctx-scan-1,topaz_ctx,6_final,-0.519,-10.21,0.000,0,0,758208,,356d5cc,scan on the first outline; rows 60.9% full; 3538 hold buffers; signoff setup -0.519 func slow; slew at 3 SRAM pins
ctx-outline-4,topaz_ctx,3_place,-0.020,-0.040,,,,556800,,c57b1e3,outline 874.56 x 1391.04 um for the scan flip-flops; rows 53.1% full
rx-place-6,topaz_rx,3_place,-5.600,-385.86,,,,1057419,,bae900b,49843 cells at synthesis; frozen RTL on the enlarged outline; rows 50.0% full; worst path in replica_sub product_common with rebuffer string and weak XORs
ctx-route-2,topaz_ctx,6_final,-0.027,-0.100,0.052,0,0,,,7af366b,enlarged outline; three ECO rounds against sign-off parasitics; sign-off setup -0.262 to -0.027 ns; 5 u_bank.line_q endpoints left
rx-grt-1,topaz_rx,5_1_grt,-5.474,,-0.276,2366,,,,dde00e7,global route overflow in the band under the middle partitions; no routed top
rx-place-7,topaz_rx,3_place,-1.990,-1442.3,,,,1036358,51105,2c8274a,wirelength- and routability-driven global placement; rows 49.0% full; worst path u_sample_buf.fifo_head_select to u_replica_sub.sub_data
rx-grt-2,topaz_rx,5_1_grt,-2.770,-2399.4,-0.430,0,,1362741,64723,2c8274a,tree and global route of rx-place-7; 7896 hold buffers; no overflow after 15 rounds
rx-route-1,topaz_rx,6_final,-3.871,,-4.141,0,0,1365028,65143,2c8274a,first routed top; sign-off without drc: 24 pass; setup -3.871 func slow; hold -0.460 func and -4.141 shift; electrical clocks sdc fail
rx-eco-1,topaz_rx,eco,-2.634,-948.7,0.051,,,,,a287e37,ECO round on rx-route-1 with sign-off parasitics: 190 buffers from repair_design, 1184 cells resized; estimates only; routing clean before its second antenna round, not written at the time of the record
rx-clock-1,topaz_rx,4_cts,-3.260,,-0.880,,,,,20aefd1,tree experiments on the rx-route-1 placement; core over both levels 5.109 ns insertion and 0.676 ns skew at slow with drive buffers gates at their registers and branch tuning (was 5.709 and 1.206)
rx-route-3,topaz_rx,6_final,-6.690,-1555.9,,0,0,1060960,52343,dc87c5f,band-path RTL; placed WNS -0.530 TNS -106.8; flow report at 6_final -6.69 on 60 chained rebuffer cells; detailed route and antenna clean; no ECO and no full sign-off
rx-route-2,topaz_rx,6_final,-3.661,,-0.125,0,0,1049630,51526,08d425f,flow 20aefd1; sign-off without drc: setup -3.661 at 2753 endpoints; recovery -1.045; hold -0.125 func and -0.047 shift; scan_out shift hold -1.798; 122 slew and 66 cap pins; core over both levels 4.803 ns and 0.878 ns at slow
rx-route-4,topaz_rx,6_final,-5.472,,-1.515,0,0,1419897,67020,dc87c5f,placement of rx-route-3; tree onward with flow 238babb (reset trees in sg13g2_buf_4; 192 rebuffers removed after the last repair cost 1.85 ns); GRT -3.83; full sign-off: 24 pass; drc and lvs clean; hold -1.515 is scan_out shift output hold before the ECO
rx-grt-5,topaz_rx,5_1_grt,-2.650,-1266.9,,0,,,,dc87c5f,placement of rx-route-3; tree onward with flow 9167f5a (rebuffer removal only for runs of three or more: 66 and 145 cells); no overflow
rx-eco-2,topaz_rx,eco,-5.144,-1687.0,-0.050,,0,1426202,67134,dc87c5f,ECO round on rx-route-4 (flow 08fe4de): 7 inputs buffered; 753 sized; full sign-off SIGNOFF OPEN with 26 pass; func hold met; hold -0.050 is scan_out[3] shift output hold at fast
rx-route-5,topaz_rx,6_final,-3.140,-1485.3,,0,0,,,dc87c5f,placement of rx-route-3; tree onward with flow 9167f5a (rebuffer runs of three or more removed); routed clean with antenna repair; flow report only; no ECO and no sign-off
rx-place-9,topaz_rx,3_place,-0.346,-45.9,,,,,52466,8581bbc,placement goal met: four setup rounds at resize with 84 weak-driver buffers (sg13g2_buf_8) before the fourth; 305 failing endpoints; rows 50.3% full; worst path prepare_continue to class_i_q
rx-eco-3,topaz_rx,eco,-3.230,-1171,-0.077,,0,1427960,67159,d52736e,ECO round on rx-route-5 with slew and capacitance margins and test_mode free for the design repair; full sign-off SIGNOFF OPEN with 27 pass; slew met; hold -0.077 is scan_out[2] shift output hold at fast; func hold -0.017 at fast
rx-grt-6,topaz_rx,5_1_grt,-2.360,-1105.9,,0,,,,cbd5542,tree and global route of rx-place-9; no overflow
rx-route-6,topaz_rx,6_final,-2.460,-1066.0,-0.380,0,0,,,cbd5542,placement of rx-place-9; flow final report before any ECO round; router clean; 141 slew and 13 capacitance misses in the flow report; no ECO and no sign-off
ctx-bank-1,topaz_ctx,5_1_grt,-0.131,-1.18,0.192,0,,,,daf18e2,window schedule on bit fields and per-stream newer-index test; line_q +0.997 at global route (was -0.366 on the committed RTL in the same flow); scratch build
rx-grt-6b,topaz_rx,5_1_grt,-2.318,-1001.9,,0,,,,c6131fa,rerun of rx-place-9's global placement with placement judged against the tree's latencies; judged placed WNS -2.270 (ideal clocks -0.782); 4355 hold buffers
rx-outline-1,topaz_rx,5_1_grt,-5.340,-2659,,271526,,7739432,,03ea879,2:1 outline 3937.44 x 1965.60 um with an east column and regions on a scratch build; placed -1.86 (ideal clocks); global route stopped at overflow 271526; kept off main
ctx-route-3,topaz_ctx,6_final,0.142,0,-0.007,0,0,1216548,,0f876b6,this round's partition RTL with the 25.2 um TopMetal1 grid and input diodes; flow report WNS 0.00; full sign-off without an ECO round: 27 pass; hold -0.007 at fast at two endpoints; A_WEN slew; record figures updated after the run
rx-place-10,topaz_rx,3_place,-1.840,-126.8,,,,,,1e5d777,this round's RTL on the 1.71:1 outline with placement judged against the tree; judged -2.145 at the end of the setup rounds (worst u_scheduler.rewind_before_q of the end restart); flow report -1.84 with ideal clocks; old partition views
ctx-route-4,topaz_ctx,6_final,0.136,0,0.018,0,0,1216548,38997,b2f7aad,empty build; finish 25 min and ECO 8 min at 6 threads; one ECO round (7 hold buffers and one driver upsized); full sign-off SIGNOFF PASS with 30 checks after the two pending rows were removed
rx-place-11,topaz_rx,3_place,-1.510,-17.5,,,,6282311,,690c06a,scheduler compares shortened; judged against the tree -1.745 (worst u_scheduler.rewind_before_q, a 32-bit decrement ripple) then -1.92 in a separate session; place 30 min at 6 threads
rx-grt-7,topaz_rx,5_1_grt,-2.430,-382.6,,0,,6665269,,690c06a,tree and global route of rx-place-11; no overflow; core insertion 6.485 ns and skew 0.992 ns over both levels at slow (placement estimate); partition pins 3.1 ns behind five root levels and delay buffers; CTS 9 min and GRT 10 min
rx-place-12,topaz_rx,3_place,-0.230,-5.05,,,,,,fb77601,decrement and resync ripples removed; judged against the tree -0.683 (worst u_replica_sub.generator_symbol, 44 stages); flow report -0.23 with ideal clocks; place 34 min at 6 threads
rx-grt-8,topaz_rx,5_1_grt,-2.040,-898.4,,0,,,,18da181,tree of rx-place-12 with the partition gates on the port net (100 um buffer distance); no overflow; core insertion 5.708 and skew 2.044 ns (placement estimate); not routed
rx-outline-2a,topaz_rx,3_place,-1.637,-63.6,,,,1156589,60267,261d6ff,1.8:1 outline 3733.44 x 2071.44 um with the former core margins and no column blockage on a scratch build; WNS judged against the tree after legalization (ideal clocks -1.235 TNS -9.1); rows 54.4% full against 50 +-3; placer estimate 62% of routing tiles over capacity; tree step stopped on DPL-0036 for a clock buffer set north of the core above u_ctx3
rx-outline-2,topaz_rx,5_1_grt,-2.037,-363.7,-0.454,0,,1536481,75316,261d6ff,1.8:1 outline 3733.44 x 2071.44 um with core margins 7.68/7.56/3.78 um and a soft blockage over the column above its lowest 500 um; placed judged -1.677 TNS -85.2 (ideal clocks -1.260 TNS -14.8); rows 50.8% full (check-floorplan-rx pass); first global route overflowed by 13 at the column foot with Metal2 at 0.65 and none at 0.5; hold is at u_sample_buf SRAM data inputs
rx-outline-2b,topaz_rx,5_1_grt,-2.397,-386.7,-0.477,0,,1510190,74486,261d6ff,reference for rx-outline-2: the committed 1.71:1 outline and flow on the same netlist and views; placed judged -1.932 TNS -183.8 (ideal clocks -1.527 TNS -18.2); rows 54.4% full; 7616 hold buffers in the tree step
rx-route-7,topaz_rx,6_final,-2.028,-567.5,-0.145,0,0,7698214,75040,1b31720,placement of rx-place-12 (RTL fb77601; 1.71:1 outline) with the port-fed partition tree at 200 um; route 53 min at 8 threads; no ECO; full sign-off SIGNOFF OPEN 27 pass; open slack (setup -2.03 at 1102 endpoints; hold -0.145 at 10) clocks (2 clock pins 282 ps) electrical (44 slew on scan enable; 22 cap; 7 clock fanout)
rx-place-13,topaz_rx,3_place,-0.250,-5.35,,,,6298450,,1b31720,the committed flow on the 1.8:1 outline with this session's RTL and tree; judged against the tree -0.734 (worst u_replica_sub.generator_symbol); place 28 min at 6 threads
rx-grt-9,topaz_rx,5_1_grt,,,,23,,,,e5b2d62,tree of rx-place-13 (late branches up to 1.70 ns; post-tree repair -1.862 ns); global route stopped on GRT-0116 with overflow 50 (40 on Metal5 above the west SRAM pair) and 23 with 9% of Metal5 held back (Metal5 16; Metal3 7); not routed
rx-eco-4,topaz_rx,eco,-0.989,-266.8,0.038,0,0,,,e44c211,ECO round on rx-route-7 with sign-off's parasitics (28 min at 8 threads; 116 buffers for design repair with scan_en free; 544 cells upsized; 110 hold buffers); sign-off of slack clocks and electrical only: setup -0.989 at 761 endpoints; hold met; 3 output port caps; 7 clock root fanouts; 2 clock slew pins
rx-grt-10,topaz_rx,5_1_grt,,,,0,,,,22faa98,tree of rx-place-13 (RTL fb77601; 1.8:1); Metal3 0.1 and Metal5 0.09 held back; route without overflow; two earlier settings stopped on GRT-0232 in the stock antenna repair; repair in the hook with -allow_congestion left 18 antenna violations; 9 min at 8 threads
rx-route-8,topaz_rx,5_2_route,,,,,2570,,,22faa98,detailed route of rx-grt-10 stopped by hand after iteration 5 (61550 22559 21168 3414 2776 2570 violations; 55 min at 8 threads); every violation at x 0-400 y 100-400 where the band's west end held 98% of its rows in cells (1304 hold cells; 10028 in the top; 8783 from the tree step at 0.20 ns hold margin)
rx-tree-margin,topaz_rx,4_1_cts,-1.388,-502.0,,,,,,a732654,tree step on rx-grt-10's placement with hold margin 0.05 and the gate drive (26 gates): 2809 hold endpoints and 1777 hold buffers (11725 and 8783 at 0.20); WNS after repair -1.388 at 1024 endpoints (was -1.862 at 1349)
ctx-route-5,topaz_ctx,6_final,0.136,,0.018,0,0,,35133,be70a27,make signoff from a clean clone of be70a27 in an empty build folder (8 flow threads; the top's part stopped by hand): finish 22 min; ECO round 7 min (no gate drive; 6 hold endpoints mended); views 1 min; sign-off 20 min at 5 jobs: SIGNOFF PASS topaz_ctx 29 passed (lock not applicable in a clone outside the workspace); setup +0.136 hold +0.018 power 56.9 mW; the same figures as ctx-route-4
rx-place-14,topaz_rx,3_place,-0.525,-35.2,,,,,,bd36d8e,RTL of 9fea753 on the 1.8:1 outline; judged against the tree of rx-clock-2 (repair_placed.tcl latencies of b11b156); worst u_replica_sub.reference_symbol; place 33 min at 8 threads
rx-grt-11,topaz_rx,5_1_grt,,,,0,,,,bd36d8e,tree of rx-place-14 (26 gate drive buffers; 171 hold buffers at 0.05 ns margin; WNS after the tree -0.578 at 573 endpoints); 5 min at 8 threads; 37.5% of resources used
rx-route-9,topaz_rx,6_final,-1.25,-196.3,,0,0,,,bd36d8e,detailed route of rx-grt-11: 52237 17517 16196 558 14 2 2 0 violations then three antenna rounds (55 min at 8 threads); 2018 hold cells in the top (10028 on rx-route-8); flow report WNS -1.25 TNS -196 with 29 slew and 7 cap misses; synthesis to GDS 104 min
rx-eco-5,topaz_rx,eco,-0.983,-253.5,0.015,0,0,1404600,,df050f5,ECO round on rx-route-9 at 12 threads (26 min; the first round stopped on EST-0104 after the clock twins): 9 clock twins; 7 drivers upsized; 241 cells added; 227 resized; full sign-off: setup -0.983 at 927 endpoints; hold +0.015; open slack clocks (port skew 0.844; 5 clock pins 229 ps) electrical (7 cap; 1 SRAM output; 3 slew); power 317.1 mW; core skew over both levels 1.548 slow 0.913 fast (make clock-trees)
rx-eco-6,topaz_rx,eco,-0.912,,,0,0,,,uncommitted,test round on rx-route-9's routed database at 6 threads: SPEF capacitance scaled 1.12 at slow and 0.88 at fast; estimate -0.602 at 292 below margin; sign-off slack/clocks/electrical: setup -0.912 at 630; 4 cap pins; script edited while it ran (runs/rx-eco-6.rst)
rx-eco-7,topaz_rx,eco,-0.766,-60.58,-0.168,0,0,,,uncommitted,test round as rx-eco-6 plus branch skew (79 delay cells at 40 gates) weak drivers (one path an endpoint) and SRAM output buffers; estimate -0.415 at 160; flow extraction after routing -0.766 = sign-off -0.766 at 269; hold -0.168 scan_in[5] into a delayed chain head; 2 cap pins (runs/rx-eco-6.rst)
rx-eco-8,topaz_rx,eco,-0.682,-47.2,-0.013,0,0,,,uncommitted,test round as rx-eco-7 plus constraints read again after the clock edits; port registers within 0.35 of the mean; weak drivers from 10 paths an endpoint (315 buffers); 46 min at 6 threads; sign-off: setup -0.682 at 260; hold -0.013 at 3; electrical passes; port skew 0.773; 5 clock pins 185.6 ps at typical (runs/rx-eco-6.rst)
ctx-route-6,topaz_ctx,eco,0.136,,0.018,0,0,,,97c2105,make signoff R1 (4da2bd8; from an empty build folder) and R3 (checkout moved to 97c2105): partition rebuilt bit for bit as ctx-route-4 (finish 20.5 min; ECO 6 min; views 1); SIGNOFF PASS topaz_ctx 29 passed (R1) and 28 passed with --record (R3) (runs/rx-route-10.rst)
rx-route-10,topaz_rx,6_final,,,,0,0,,,4da2bd8,make signoff R1 from an empty build folder at 8 threads: synthesis to GDS 111 min; 5_route.odb and 6_final.odb bit for bit those of rx-route-9 (runs/rx-route-10.rst)
rx-eco-9,topaz_rx,eco,-0.479,-26.99,0.028,0,0,1422355,69682,97c2105,make signoff R3: two ECO rounds on rx-route-10 (36 and 33 min at 8 threads; 87 delay cells at 47 branch moves; 359 weak-driver buffers); SIGNOFF OPEN topaz_rx 27 passed (open slack clocks; levels pass; record written); setup -0.479 at 153; hold +0.028; electrical met; port skew 0.759; 4 clock pins 172.7 ps; power 317.9 mW; IR 0.119%; core insertion 5.108 and skew 1.632 at slow (make clock-trees); flat func setup -0.681 hold -0.048 (runs/rx-route-10.rst)
ctx-route-7,topaz_ctx,eco,0.136,,0.018,0,0,,,b9349e1,make signoff R4: partition round repeated with the same database and views; SIGNOFF PASS topaz_ctx 28 passed in 17 min (runs/rx-eco-10.rst)
rx-eco-10,topaz_rx,eco,-0.748,,-0.079,0,0,,,b9349e1,make signoff R4: round 1 after routing -0.748 at 373 below 0.05 (17 twins; 79 delay cells; 5 chain ends moved); round 2 (225 delay cells incl. leaf registers; estimate -0.075 at 43) stopped on 27 unrouted local nets (FLW-0959); not signed off (runs/rx-eco-10.rst)
ctx-route-8,topaz_ctx,eco,0.136,,0.047,0,0,,,f3b5a4d,run B: partition round with corner capacitance (13 hold cells); SIGNOFF PASS topaz_ctx 28 passed; views changed so the top ran again from synthesis in that checkout and reproduced R5's first round exactly; stopped in its second round; setting taken back out in bb8f7c8 (runs/rx-eco-11.rst)
rx-eco-11,topaz_rx,eco,-0.301,-3.626,0.031,0,0,1425991,69943,1ec9aa9,make signoff R5: two ECO rounds on rx-route-10 (17 twins; 79 then 225 delay cells incl. leaf registers; 5+1 chain ends moved; 27 local nets guided); clocks met (port skew 0.464; clock slew 130 ps); setup -0.301 at 63; core insertion 5.089 skew 1.604 at slow; flat hold -0.003; signed off again in R7 and R8 (runs/rx-eco-11.rst)
ctx-route-9,topaz_ctx,eco,0.130,,0.011,0,0,660106,39114,6c0025d,make signoff R9 from an empty build folder: new synthesis draw (35228 cells against 35133 before the check arming); one round on corner capacitance (4 cells added); SIGNOFF PASS topaz_ctx 28 passed (runs/rx-eco-12.rst)
ctx-route-10,topaz_ctx,eco,0.130,,0.053,0,0,,,38ff30c,probe on ctx-route-9: hold leftovers judged on the extracted nets after repair_timing -hold (5 delay cells in place of 3) and a second round that finds nothing; signoff --only slack: hold +0.053 at fast; the rest of sign-off not run (runs/rx-eco-12.rst)
rx-eco-12,topaz_rx,eco,-0.589,-19.84,-0.009,0,0,1426300,,6c0025d,make signoff R9 from an empty build folder: two rounds; SIGNOFF FAIL topaz_rx: equiv/rtl/gatesim fail (round 2's chain-end step moved a weak-driver buffer with three functional loads of g_lane[0].u_lane_rx.entry[12]; fixed in e28bf0c); setup -0.589 at 132; output hold -0.009; flat hold -0.006 (runs/rx-eco-12.rst)
rx-eco-13,topaz_rx,eco,-0.420,,-0.006,0,0,,,cd9adea,run B: scheduler running code on an enable (branch commit, not on main) on ctx-route-9 at 6 threads; sign-off setup -0.420 at 212 still on the strength compare, now at the registers' D pins; hold -0.006 at 1; equiv pass (runs/rx-eco-12.rst)
rx-eco-12b,topaz_rx,eco,-0.590,-16.05,-0.008,0,0,,,e28bf0c,A2: R9's second round again by hand with the fixed chain-end walk and the hold re-read; signoff --only equiv slack electrical clocks: equiv pass; setup -0.590 at 109; output hold -0.008 at 5 rpt_data ports; SRAM A_DOUT[6] 64.76 fF; not a make signoff (runs/rx-eco-12.rst)
ctx-route-11,topaz_ctx,eco,0.130,,0.053,0,0,660139,39116,aa99011,make signoff R11 from an empty build folder: SIGNOFF PASS topaz_ctx (28 passed); hold leftovers judged on extracted nets (38ff30c) as the probe ctx-route-10 predicted; 56.94 mW; runs/rx-eco-14.rst
rx-eco-14,topaz_rx,eco,-0.342,-4.925,-0.025,0,0,1415357,69545,df73594,make signoff R11 (started at aa99011; checkout at df73594 before the top's ECO rounds): SIGNOFF FAIL topaz_rx (27 passed; failed electrical A_DOUT[29] 64.83 fF; open slack): setup -0.342 at 61 on the due_index ripple chain; hold -0.025 at one scan input; clocks pass; equiv and gate-level runs pass; runs/rx-eco-14.rst
rx-grt-12,topaz_rx,5_1_grt,-1.023,-297.2,,0,,,,5ab352e,probe C3 on ctx-route-11 at 6 threads: due_index in segments with registered flags; global route -1.023 against R11's -1.427; worst sub_index to newest_index
rx-route-11,topaz_rx,6_final,-1.644,,-0.213,0,0,,,5ab352e,detailed route of rx-grt-12 (round's own figures before the ECO: 1056 endpoints below 0.05 against 1331 in R11); rounds not finished at the record
rx-cdc-1,topaz_rx,3_3_place_gp,,,,,,,,957accb,crossing check of the narrowed lane pointer entry on the placed top at 2 threads: PASS 9 of 9 (44 crossings on the entry); FAIL with binary read_pointer[0] rewired into its synchronizer where the former entry passed; runs/rx-cdc-1.rst
ctx-route-12,topaz_ctx,eco,0.255,,0.051,0,0,660416,39204,6c8af05,R12 on the repaired RTL from an empty build folder (partition built at 9b53580; RTL unchanged since): SIGNOFF PASS topaz_ctx (28 passed) on the second sign-off; the first (00ec578) failed gate-level seed 1 on the lane receiver's checks armed early; runs/rx-route-12.rst
rx-grt-13,topaz_rx,5_1_grt,-1.060,-356.6,,0,,,,00ec578,R12 top at 12 threads on ctx-route-12: global route -1.06 against R11's -1.427; detailed route, ECO rounds and sign-off not finished at the landing; runs/rx-route-12.rst
rx-route-12,topaz_rx,6_final,-2.120,-510.3,-0.382,0,0,,68438,6c8af05,R12 routed top before its ECO rounds (flow at 00ec578; rounds left out to land): SIGNOFF FAIL topaz_rx (26 passed; failed clocks; open slack and electrical); setup -2.12 at 1199 endpoints; func hold -0.382 slow and -0.271 fast; shift hold -2.48 on the new lane handshake synchronizers; equiv crossings gatesim mutants DRC LVS IR pass; runs/rx-route-12.rst
ctx-route-13,topaz_ctx,eco,0.116,,0.080,0,0,664480,39332,2c66854,R13 on the RTL of the repairs ec055e8 and 817b32b from an empty build folder (partition built at 817b32b; sign-off at 2c66854 with the new bench parts): SIGNOFF PASS topaz_ctx (28 passed); runs/rx-route-14.rst
ctx-route-14,topaz_ctx,eco,0.116,,0.080,0,0,664480,39332,1ebb327,R14 from an empty build folder at 8 threads after R13's build folder was lost: SIGNOFF PASS topaz_ctx (28 passed); every figure as ctx-route-13; runs/rx-route-14.rst
rx-grt-14,topaz_rx,5_1_grt,-1.040,-139.75,,0,,,,1ebb327,R14 top at 12 threads on ctx-route-14: global route with no overflow; R12 read -1.06 (TNS -356.6); runs/rx-route-14.rst
rx-route-14,topaz_rx,eco,-0.251,-2.364,-2.524,0,0,1421360,69247,1ebb327,R14 top after two ECO rounds on ctx-route-14 from an empty build folder: SIGNOFF OPEN topaz_rx (26 passed; open slack clocks electrical); setup -0.251 at 34 endpoints all in replica_sub; func hold -0.149 fast at two scan inputs; shift hold -2.52 at 8 lane handshake synchronizers; core port skew 0.586; one SRAM output 64.12 fF; equiv crossings gatesim mutants DRC LVS IR pass; runs/rx-route-14.rst
ctx-route-15,topaz_ctx,eco,0.116,,0.080,0,0,664480,39332,c05a9cd,R15 partition ECO again on R14's routed partition (new ECO key; settings unchanged): SIGNOFF PASS topaz_ctx (28 passed); every figure and the views as ctx-route-14; runs/rx-route-15.rst
rx-route-15,topaz_rx,eco,-0.262,-2.347,0.050,0,0,1421599,69247,c05a9cd,R15 top: three ECO rounds from R14's routed top with the chain-head swap and the SRAM output bound; shift constraints of 5db488a: SIGNOFF OPEN topaz_rx (28 passed; open slack); setup -0.262 at 29 endpoints all in replica_sub; hold +0.050 fast; port skew 0.346; SRAM outputs at most 58.65 fF; runs/rx-route-15.rst
ctx-route-16,topaz_ctx,eco,0.116,,0.080,0,0,664480,39332,60921aa,R16 partition ECO again on R15's build folder (the ECO key holds the clone's path): SIGNOFF PASS topaz_ctx (28 passed); database byte for byte R15's; views now with the derates in their check arcs and the corner capacitance; runs/rx-route-16.rst
rx-route-16,topaz_rx,eco,-0.234,-2.199,0.050,0,0,1422220,69285,60921aa,R16 top: three ECO rounds from R14's routed top on the derated partition views: SIGNOFF OPEN topaz_rx (28 passed; open slack); setup -0.234 at 26 endpoints (25 in replica_sub and one in the scheduler); hold +0.050 fast; port skew 0.346; flat timing -0.234 (TNS -2.199) with the partition boundary met (+0.304 at slow); core skew over both levels 1.373 at slow; runs/rx-route-16.rst
rx-route-17,topaz_rx,eco,-0.234,-2.199,0.050,0,0,1422207,69284,ced666c,R17: the skew trim (make eco-trim-rx) on R16's routed top took one ECO skew cell off u_replica_sub term[31]: SIGNOFF OPEN topaz_rx (28 passed; open slack) with R16's figures; core skew over both levels 1.324 at slow (R16 1.373) and 0.924 at fast; flat timing and read-back as R16; runs/rx-route-17.rst
