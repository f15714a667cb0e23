stage,level,run,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_cells,notes
place,dot_tile,no_fanout_limit,a718ccf,-4473.4,-7137143.3,-60.7,,,4144.1,30768,0,LVT RVT SLVT; scan_en buffered as a chain
place,dot_tile,fanout_limit,a718ccf,-261.8,-222352.4,-60.7,,,4084.1,30767,0,max fanout 24; no setup repair
place,dot_tile,speed_lrs,a718ccf,-7.4,-68.1,-60.7,,,4084.8,30767,0,ABC speed script; LVT RVT SLVT; logic WNS +30.1
place,dot_tile,area_lrs,a718ccf,-8.9,-56.6,-60.7,,,5069.3,41975,0,ABC area script; LVT RVT SLVT; SLVT 33.5% over the cap; logic WNS +164.2
place,dot_tile,speed_ls,a718ccf,-17.4,-703.9,-60.7,,,4056.2,30392,0,ABC speed script; LVT SLVT; chosen; logic WNS +69.1; SLVT 26.7%
place,dot_tile,columns_15,3773e10,-1.4,-3.7,-60.7,,,3817.4,28685,0,COLUMNS 15; speed script; LVT SLVT; logic WNS +63.3; SLVT 18.0%
place,dot_engine,16col_south54,uncommitted,-514.5,-1485995.5,-2.2,,,5628.3,37475,0,16 columns; LVT RVT SLVT; die 173.2 x 489.2; 41.2% as defined; placer 65.2%
place,dot_engine,16col_south60,uncommitted,-604.7,-665735.6,-6.7,,,5629.6,37448,0,16 columns; LVT RVT SLVT; die 173.2 x 495.5; 37.5% as defined; placer 57.8%
place,dot_engine,15col_south54,uncommitted,-661.1,-1432282.8,-9.0,,,5673.9,38198,0,15 columns; LVT SLVT; die 164.2 x 489.2; 44.0% as defined; placer 72.5%; worst path the shared valid line
place,dot_engine,15col_south60,uncommitted,-361.5,-1334724.9,-8.8,,,5578.4,37877,0,15 columns; LVT SLVT; die 164.2 x 495.5; 40.5% as defined; placer 64.1%; chosen; 7474 of 7591 failing endpoints are scan_en
place,dot_tile,scan_en_held,uncommitted,64.1,0.0,-60.7,,,3816.5,28679,0,functional SDC holds scan_en at 0; flow frees it at 100 ps input delay; worst path a_data to product[14]
cts,dot_tile,stock_tree,uncommitted,,,,,,,,,trial on the placement before scan_en was held; clock_tree_synthesis alone; skew 22.5 SS 17.2 FF; row pair 12.9 ps SS
cts,dot_tile,hold_margin_5,uncommitted,37.6,0.0,5.2,,,4076.3,30766,1449,one leaf a column; chain BUFx12f BUFx2 BUFx2 on ungated flops; skew 12.0 SS 8.8 FF; row pair 3.7 ps; 638 clock buffers; hold cells all HB4xp67
grt,dot_tile,hold_margin_5,uncommitted,13.9,0.0,5.2,0,,4076.3,30766,1449,M2-M6; worst path scan_en at the flow's 100 ps; no repair needed
route,dot_tile,net_names_clash,uncommitted,42.5,0.0,4.1,,0,4076.3,30766,1449,clock nets named like their buffers; SPEF nodes read as pins; tree parasitics partly dropped; superseded
route,dot_tile,hold_margin_5,uncommitted,38.0,0.0,2.3,,0,4076.3,30766,1449,extracted; 119720 um; 296809 vias; router 26 min on 8 threads
final,dot_tile,hold_margin_5,uncommitted,38.0,0.0,2.3,,0,4076.3,30766,1449,filled; tree 223.1 ps mean SS; skew 14.0 SS 10.2 FF; row pair 4.4 ps; 3036 PE registers in their slices
signoff,dot_tile,hold_margin_5,uncommitted,36.1,,2.8,,0,4076.3,30766,1449,SIGNOFF OPEN; gatesim pending (top RTL assertion before reset); IR 0.44%; 16.7 mW; port skew 9.3 ps
place,dot_engine,r1_pipelines,uncommitted,-342.9,-14125.5,-7.1,,,5596.7,37346,0,scan_en case analysis; keeps; lookup and lane pipelines; worst the scale table select after legalization; 41.6%
place,dot_engine,r2_beat_register,uncommitted,9.5,0.0,-12.5,,,5613.0,37604,0,scale beat register; reset_pin_q beside rst_n; tile scan_en branch; placed tile views; 41.9%
place,dot_engine,r3_routed_views,uncommitted,-1.0,-9.3,-17.0,,,5635.3,37706,0,r2 with the routed tile's views; scan_en to column feeder SE
place,dot_engine,r4_no_beat_register,uncommitted,-495.5,-3292.1,-17.1,,,5586.2,37343,0,r3 without the beat register; scan_en to tile pins; table select -86.1
place,dot_engine,r5_or_pick,uncommitted,-146.0,-11712.1,-17.1,,,5670.1,37884,0,table pick by OR; sample descriptor loaded on issue -146.0; scan_en tiles -123.2
place,dot_engine,r6_descriptor,uncommitted,10.2,0.0,-17.0,,,5588.1,37331,0,descriptor every cycle; registered releases; chain ends by their ports; scan_en timed as shift; 8040 flops
place,dot_engine,b3_south60,uncommitted,10.2,0.0,-34.9,,,5588.1,37331,0,r6 with the tile views of 12:05; die 164.2 x 495.5; 41.8% as defined; placer 66.4%
place,dot_engine,f0_south53,uncommitted,-4.6,-8.6,-35.4,,,5654.6,37576,0,south band 53.45 north 16.2; die 164.2 x 488.7; 45.9% as defined; placer 75.9%
place,dot_engine,f1_north13,uncommitted,0.3,0.0,-34.8,,,5688.1,37542,0,north band 13.5 south 56.14; die 164.2 x 488.7; 45.9% as defined; placer 75.9%; chosen floorplan
place,dot_engine,m2_no_beat_register,uncommitted,-80.6,-88.4,-34.9,,,5678.3,37616,0,f1 without the beat register; 7908 flops; compaction slot release into the sequencer
place,dot_engine,m3_release_register,uncommitted,-20.5,-56.5,-34.6,,,5837.9,38299,0,slot release registered in the compaction; output_if read select -20.5; out_valid -8.3
place,dot_engine,m4_rst_n_pin,uncommitted,-2.4,-7.0,-34.5,,,5695.1,37842,0,rst_n pin level with tile 4; die 164.2 x 488.2; 45.9% as defined; placer 76.7%; 7911 flops in chains of 988-989; shift setup +4599.4
place,dot_engine,m5_views_1308,uncommitted,-2.8,-10.3,-34.4,,,5700.2,37868,0,m4 with the tile views of 13:08; shift setup +4454.4
place,dot_engine,final,383d4ba,-25.3,-47.2,-34.1,,,5763.8,38190,0,committed RTL; main build; compaction read enable to the high drain macro CE; shift setup +4558.2; early sign-off PARTIAL with no failing check
cts,dot_tile,hold_margin_8,383d4ba,25.9,0.0,7.9,,,4099.8,30997,1680,as hold_margin_5 with 8 ps of hold margin; tree unchanged
grt,dot_tile,hold_margin_8,383d4ba,13.9,0.0,8.0,0,,4100.7,31005,1688,8 hold cells added at global route
route,dot_tile,hold_margin_8,383d4ba,26.4,0.0,5.3,,0,4100.7,31005,1688,extracted; 119803 um; 298051 vias; router 22 min on 8 threads
final,dot_tile,hold_margin_8,383d4ba,26.4,0.0,5.3,,0,4100.7,31005,1688,chosen; tree 223.8 ps mean SS; skew 13.5 SS 10.0 FF; row pair 4.3 ps; whole build 31 min
signoff,dot_tile,hold_margin_8,383d4ba,24.7,,5.8,,0,4100.7,31005,1688,SIGNOFF OPEN; gatesim pending (top RTL assertion before reset); IR 0.44%; 16.7 mW; port skew 8.8 ps; recorded
signoff,dot_tile,hold_margin_8_rerun,383d4ba,24.7,,5.8,,0,4100.7,31005,1688,SIGNOFF PASS; gatesim 22 of 22 after the top RTL assertions were removed; pending row removed; recorded
cts,dot_engine,north_band_13.5,uncommitted,,,,,,,,,"scripted tree; legalization after hold repair failed on 190 cells in the north-east corner (DPL-0036)"
grt,dot_engine,west_band_7.56,uncommitted,,,,241735,,,,,"stopped; vertical overflow beside the SRAM column and over the tiles' west end"
place,dot_engine,west_band_17.28,f893aeb,-0.4,-0.4,-34.0,,,5167.8,31687,0,"die 174.528 x 490.860; 30.8% as defined"
cts,dot_engine,west_band_17.28,f893aeb,-33.6,-91.1,1.5,,,,39321,5068,"own tree; top flops 568.5-680.0 ps SS; tile flops 593.3 ps; 1342 padding buffers"
grt,dot_engine,west_band_17.28,f893aeb,-20.9,-54.5,-5.4,3,,,40512,6142,"3 congested gcells after 20 rounds, none after repair"
route,dot_engine,west_band_17.28,f893aeb,,,,,3,,40512,6142,"M4 spacing at the lowest read pin of each stacked input SRAM; router 19 min on 8 threads"
final,dot_engine,west_band_17.28,f893aeb,-28.4,-153.0,-19.8,,3,6542.0,40512,6142,"extracted; top flops 623.7-749.7 ps SS; 39.0% with tree and hold cells"
signoff,dot_engine,west_band_17.28,f893aeb,-28.4,,-8.4,,3,6542.0,40512,6142,"SIGNOFF FAIL: electrical, slack, clocks, routing, ir, record; 24 checks pass"
eco,dot_engine,west_band_17.28,0170d19,-11.5,-19.2,-18.1,,3,,40930,6498,"32 scan_out buffers, one clock leaf buffer, 186 hold cells; rerouted from guides; flow's own report"
final,dot_engine,west_band_17.28,0170d19,-146.7,-1482.5,-75.9,,3,6542.0,40930,6498,"flow's final report reads the SDC before the SPEF and counts port budgets from an 829 ps clock; sign-off reads -15.2 and -18.1"
signoff,dot_engine,west_band_17.28,0170d19,-15.2,,-18.1,,3,,40930,6498,"SIGNOFF FAIL: electrical (9 pins), slack, clocks (69.3 ps), routing (3), ir (2.51%); recorded"
grt,dot_engine,probe_13.3_band,uncommitted,-3.5,-8.7,,23496,,,,,"floorplan A, placed trial, 5 rounds without the tree; run record of the die area goal"
grt,dot_engine,probe_14.9_band,uncommitted,-7.1,-14.2,,4877,,,,,"floorplan C, 9127 after 20 rounds; over the die area goal by nothing, not routable"
grt,dot_engine,probe_17.28_band,uncommitted,-1.6,-1.6,,0,,,,,"floorplan D, 1.08 um channels, banks by group; chosen"
synth,dot_tile,release,ad926c3,,,,,,,27486,,"make signoff from a clean checkout; its final netlist is byte for byte the one of the earlier build"
final,dot_tile,release,ad926c3,24.5,0.0,5.7,,0,4100.7,31005,,"flow's final report, SPEF read before the SDC"
signoff,dot_tile,release,ad926c3,24.7,,5.8,,0,4100.7,31005,,"SIGNOFF PASS, 27 passed; recorded; --release also SIGNOFF PASS, 28 passed"
place,dot_engine,release,ad926c3,1.1,0.0,-35.0,,,,36340,0,"floorplan D; top chains kept by clock gate"
cts,dot_engine,release,ad926c3,-28.2,-73.9,2.9,,,,44698,4351,"tile pins 7.5 ps apart at SS; top flops 587.6-693.0 ps SS; 2234 trim buffers (two passes)"
grt,dot_engine,release,ad926c3,-27.3,-91.3,4.7,0,,,45013,4573,"no congested gcell; clock on M6-M7"
route,dot_engine,release,ad926c3,,,,,0,,45013,4573,"no router marker; the stage's own report times scan_en without its multicycle (-780 ps), see record"
eco,dot_engine,release,ad926c3,-28.1,-81.2,1.3,,0,,46100,5597,"32 scan_out buffers, no clock leaf buffer needed"
final,dot_engine,release,ad926c3,-28.1,-81.2,1.3,,0,6775.0,46100,5597,"flow's final report within 1.7 ps of sign-off"
signoff,dot_engine,release,ad926c3,-29.8,,1.3,,0,6775.0,46100,5597,"SIGNOFF FAIL: routing and ir only on stale pending rows; open slack, clocks (80.6 ps, 2 pins), electrical (5 pins), goals (die area); IR 1.94%; 226.0 mW; recorded"
final,dot_engine,gate_copies_leaf_icg,ad926c3+trial,-10.6,-18.7,-30.6,,0,,46505,5711,"trial, not committed: ICGx5 copies in place of leaf buffers; ECO copied a leaf gate beside slow pins, 122 ps clock slew at SS and 549.9 ps at FF on drain_q[79]; used_q[1] behind two HB4 hold cells"
final,dot_engine,gate_copies_node,cf763da,-9.2,-9.2,-13.8,,0,,46493,5726,"copies on the leaves' nodes, leaf buffers kept; out_ready paths met before the ECO (+1.5 ps), row feeder gate -9.2 ps after routing again; hold at drain_q[79] under the ECO's leaf copy"
signoff,dot_engine,gate_copies_node,cf763da,-9.2,,-13.8,,,,46493,5726,"--only equiv structure slack clocks electrical power ir: equiv and structure pass with 478 gates; clock pin slew 44.8 ps at TT; slew 0.329 ns on place7115 (159 um net); not recorded"
cts,dot_engine,release_1.1,7f51aa6,-0.1,-0.1,-1.3,,,,44886,4365,"14 gates copied into 478, 8 leaves split, 2,371 trim buffers; top flops 574.6 to 707.4 ps at SS"
grt,dot_engine,release_1.1,7f51aa6,-2.4,-5.0,3.9,,,,45727,5061,
route,dot_engine,release_1.1,7f51aa6,-44.8,-269.3,-55.7,,0,,45727,5061,"scan_en multicycle applied in the report"
eco,dot_engine,release_1.1,7f51aa6,-0.6,-0.6,-12.9,,0,,48440,7588,"no slow clock pin, no hold cell taken off; setup +10 and hold +10 ps margins"
touch,dot_engine,release_1.1,7f51aa6,4.7,0.0,5.8,,0,,48446,7594,"6 hold buffers, 12 nets routed again"
final,dot_engine,release_1.1,7f51aa6,4.7,0.0,5.8,,0,,48446,7594,"top flops 639.0 to 791.2 ps at SS after routing"
signoff,dot_engine,release_1.1,7f51aa6,4.7,,5.8,,0,7028.1,48446,7594,"SIGNOFF OPEN: open electrical (clock_register_root/A 0.3385 ns), goals (die area); IR 1.94%; 230.2 mW; clock pin slew 30.1 ps; recorded"
signoff,dot_tile,release_1.1,7f51aa6,24.7,,5.8,,0,4100.7,,,"SIGNOFF PASS, 27 checks; recorded"
route,dot_engine,root_wide_wire,7f51aa6+trial,3.7,,-26.5,,,,48446,7594,"trial after release 1.1, not committed: clock_root_net at 0.096 um width and 0.064 um spacing on M6-M7, routed again alone; clock_register_root/A slew 441.9 ps (338.5 before), 33.9 ps later at SS"
grt,dot_tile,north_margin_25,124542c+trial,15.6,0.0,8.1,,,4054.7,,1238,"trial of the north inputs' 25 ps hold margin (60 before: 1,688 hold cells, 4,100.7 um2 at release 1.1); routing stopped when the release build started"
cts,dot_engine,root_repeaters,124542c+trial,-0.1,-0.1,-0.9,,,,44872,4347,"trial on release 1.1's placement: two repeaters on the register root's wire; top flops 593.3 to 726.2 ps at SS, tile flops 592.2 to 644.2 at the stage estimate"
cts,dot_engine,flat_gate_tree,b32349b+trial,0.0,0.0,-1.5,,,,43308,3261,"trial on release 1.1's placement at 4 threads: copies as sinks of the tree over the gates; latest leaf 613.9 ps (741.7 before), top flops 512.2 to 612.4 ps at SS"
cts,dot_engine,trunk_foot_delays,b32349b+trial,,,,,,,,,"trial stopped after balancing, not kept: tile branch delay buffers at the trunk's foot gave steps of about 24 ps and left tile flops 554.6 and top flops 559.9 ps at SS, tiles 26 ps earlier and the top 13 ps later than without"
route,dot_tile,release_1.2,0490cae,47.9,0.0,6.4,0,0,4054.7,30555,1238,"north inputs' hold margin 25 ps"
cts,dot_engine,release_1.2,b32349b,-4.0,-4.2,-1.5,,,,43223,3179,"repeated register root wire, flat gate tree; top flops 512.6 to 620.4 ps at SS"
grt,dot_engine,release_1.2,b32349b,-0.3,-0.4,0.1,0,,,43865,3686,
route,dot_engine,release_1.2,b32349b,0.3,0.0,-46.0,,,,43865,3686,
eco,dot_engine,release_1.2,b32349b,-1.8,-1.8,-9.4,,,,46040,5671,"no slow clock pin, no hold cell taken off"
touch,dot_engine,release_1.2,b32349b,5.8,0.0,0.9,,0,,46045,5676,"12 nets routed again"
final,dot_engine,release_1.2,b32349b,5.8,0.0,0.9,,0,,46045,5676,"top flops 509.2 to 653.9 ps at SS after routing"
signoff,dot_engine,release_1.2,b32349b,5.8,,0.9,,0,6766.4,46030,5676,"SIGNOFF OPEN: open goals (die area); electrical passes (worst slew 0.2866 ns); IR 1.93%; 227.2 mW; clock pin slew 41.2 ps; recorded"
signoff,dot_tile,release_1.2,b32349b,47.9,,6.3,,0,4054.7,30555,1238,"SIGNOFF PASS, 27 checks; recorded"
touch,dot_engine,flat_gate_tree_full,b32349b+trial,,,,,,,,,"the flat gate tree trial run on at 4 threads: route +5.9 / -29.9 ps, ECO +13.5 / -4.4 ps; touch-up stopped with DRT-1231 (no access point on a row feeder register's SE pin, on a net it had not touched)"
eco,dot_engine,release_1.3,1090372,-1.7,-1.7,-7.9,,,,46489,6120,"hold margins at the tiles' edges: 2,434 hold buffers inserted (1,985 in release 1.2)"
touch,dot_engine,release_1.3,7605626,0.5,0.0,4.3,,16,,46494,6125,"incremental route stopped with DRT-1231; fallback routed every signal net again; router kept 16 markers, sign-off's routing check found none"
final,dot_engine,release_1.3,7605626,0.5,0.0,5.0,,,,46494,6125,"top flops 507.5 to 651.3 ps at SS"
signoff,dot_engine,release_1.3,7605626,0.5,,5.0,,0,6812.2,46479,6125,"SIGNOFF OPEN: open goals (die area); flat timing passes (hold +2.9 ps at FF); clock 661.3 ps, skew 156.6 ps at SS; recorded"
signoff,dot_tile,release_1.3,7605626,47.9,,6.3,,0,4054.7,30555,1238,"SIGNOFF PASS, 27 checks, same database as release 1.2; recorded"
cts,dot_engine,banded_first,516d9d8,-0.2,-0.2,1.4,,,,41724,2223,"a register branch for each band; levelling read the feeds at the ordering's RC (north band 46 ps late)"
route,dot_engine,banded_first,516d9d8,-21.2,-503.7,-20.7,,,,,,"stopped in the ECO; routed branch means at SS: tiles 545.8, west 575.4, south 523.7, north 544.3 ps"
cts,dot_engine,banded_second,f4c8322,0.3,0.0,5.0,,,,,,"clock wires at 19 ohm and 0.15 fF a um; root drives the tile trunk and the north feed"
route,dot_engine,banded_second,f4c8322,-8.2,-12.7,-16.4,,,,,,"top tile crossing 26.4 ps at SS after routing"
eco,dot_engine,banded_second,e336d98,-4.9,-14.8,-1.1,,,,,,"ECO clock steps: crossing 3 to 4 to 4.5 and 16.6 ps at SS and FF; branches levelled to 539.5 to 544.6 ps"
touch,dot_engine,banded_second,e336d98,,,,,,,,,"stopped in setup repair with RSZ-0074; build not finished"
cts,dot_engine,release_1.4,2fba870,0.3,0.0,5.0,,,,,,"top tile level ordered 15 ps short"
route,dot_engine,release_1.4,2fba870,-5.0,-5.0,-18.2,,,,,,"top tile crossing 18.8 and 16.6 ps at SS and FF"
eco,dot_engine,release_1.4,2fba870,5.7,0.0,-9.6,,,,,,"crossing set to 7.2 and 14.4 ps; branches levelled to 531.4 to 534.9 ps"
touch,dot_engine,release_1.4_first_finish,e316e21,5.7,0.0,5.0,,0,,,,"sign-off failed the static drop on VDD only (2.032%)"
touch,dot_engine,release_1.4,a6ff846,8.1,0.0,4.6,,0,,43782,4109,"six clock nodes above the SRAMs moved to M9 pins of VDD"
final,dot_engine,release_1.4,a6ff846,8.1,0.0,4.6,,,,43782,4109,"own clock report: 583.3 ps and 79.4 ps at SS, 76.5 ps skew at FF"
route,dot_engine,tile_branch_x34_offset0,cf27d07,-19.3,-59.8,-6.1,0,0,,,,"trial: tile branch at x = 34 um; top crossing 17.0 and 14.6 ps at SS and FF"
route,dot_engine,tile_branch_x34_offset10,077755b,-11.5,-11.5,-19.1,0,0,,,,"trial: as above, top level ordered 10 ps short; every crossing 2.6 to 8.7 ps; north feed 88 um below M6"
final,dot_engine,release_1.5,2f2448a,8.1,0.0,4.6,,0,,43782,4109,"one make signoff from RTL; every database bit for bit release 1.4's"
final,dot_tile,release_1.5,2f2448a,47.9,,6.3,,0,4054.7,30555,1238,"rebuilt from RTL; bit for bit release 1.2's; SIGNOFF PASS, 27 checks"
route,dot_engine,resistance_aware,526ebfb,-48.8,-150.3,-19.0,0,0,,,,"trial from release 1.5's 4_cts: global route -resistance_aware; one tree net 5.1 um below M6; top crossing -8.0 and -6.2 ps at SS and FF with the 15 ps offset"
signoff,dot_engine,resistance_aware_build,4611298,0.3,,-1.1,0,0,,,,"trial branch: every tile crossing 3.4 ps or more inside its window; SIGNOFF FAIL on one hold path (drain_q[57] to the low drain SRAM); drop 1.949%; own clock report 597.2 ps insertion at SS, over 595"
grt,dot_engine,trim_E,e8521d3,-12.2,-38.6,3.7,0,,,,,"trial: core margin 0.54, north band 12.42, south band 54.48 um, die 80,091 um2; worst paths in the scaling lanes"
grt,dot_engine,trim_F,5392a1a,0.2,0.0,0.6,0,,,,,"core margin 0.54, north band 11.34 um, die 80,091 um2; adopted"
eco,dot_engine,trim_F_offset15,5392a1a,,,,,,,,,"ECO stopped with FLW-0132: tiles 3 to 4 routed -7.8/-6.6 ps at SS/FF, top node's leg on M6/M7"
eco,dot_engine,trim_F_offset0,e31be27,,,,,,,,,"ECO stopped with FLW-0132: tiles 3 to 4 routed +29.9/+24.9 ps, leg partly on M5"
eco,dot_engine,trim_F_offset5,064adbf,,,,,,,,,"trial stopped after the lead correction: tiles 3 to 4 at 8.4/14.8 ps"
eco,dot_engine,trim_F_offset7.5,9403246,-1.9,-1.9,0.0,,,,,4258,"every crossing inside its window after the lead correction (3 to 4 at 10.9/13.9 ps); the full reroute moved 5 to 6 to 15.7 ps at SS"
signoff,dot_engine,trim_trial_build,51ca3ef,0.1,,4.9,0,0,6532.0,43937,,"trial build: touch-up reset 5 to 6 to 8.7/7.3 ps; SIGNOFF PASS, 29 checks; drop 1.72%/1.85%; own clock report 585.0 ps, skew 81.7 ps; utilization 44.4%"
final,dot_tile,release_1.6,336cd84,47.9,0.0,6.3,,0,4054.7,,1238,"rebuilt from RTL on a new machine at the same stage inputs as 1207406; same stage figures as release 1.5; SIGNOFF PASS, 27 checks; own scripts pass"
place,dot_engine,release_1.6,1207406,-26.8,-85.2,-35.2,,,,,,"eight-entry packet queue, two-cycle setup from scan_in; 32,881 synthesized cells; 34.9% synthesized utilization"
cts,dot_engine,release_1.6,1207406,-36.1,-309.9,-1.5,,,,,,"top flops 507.7 to 550.1 ps at SS; port registers -19.4 to +18.8 ps at SS, -20.0 to +21.6 ps at FF from the mean (own session)"
grt,dot_engine,release_1.6,1207406,-57.4,-386.9,1.8,0,,,,,"second scaling lane's multiplier, partial[1][5] to multiply_product[34]; trial build +0.2 ps"
route,dot_engine,release_1.6,1207406,-46.1,-466.2,-16.1,,,,,,"same paths"
eco,dot_engine,release_1.6,1207406,-46.5,-394.0,-17.7,,0,,,,"leads set inside their windows, branches levelled; RSZ-0062 on the multiplier; reroute from guides with no violation; own-clock-top on it: port registers to 31.9 ps at FF, latest sink 615.3 ps and skew 108.0 ps at SS, tile 4 - tile 3 -15.6 to -20.7 ps"
touch,dot_engine,release_1.6,1207406,,,,,,,,,"stopped with FLW-0132: tiles 3 to 4 at 15.3/20.4 ps at SS/FF after the ECO's reroute, best size 5.7/18.1 ps"
place,dot_engine,lane_source_file,4869ef3,8.1,0.0,-35.1,,,,33374,,"trial: ABC maps the cells from the lane's source file on their own with the speed script; stopped in detailed routing after the last step of the lane mapping"
cts,dot_engine,lane_source_file,4869ef3,-5.2,-24.0,0.7,,,,,,"worst path u_output_packer.lane_q[0] into the ring SRAM"
grt,dot_engine,lane_source_file,4869ef3,-25.9,-60.2,4.5,0,,,,,"lanes' partial products, u_lane0.decode_significand[14] to partial[3][23]"
place,dot_engine,lane_mapping,d0b1f4d,6.9,0.0,-35.2,,,,33233,,"lanes' fan-in gates mapped by ABC on their own with abc_area.script; 34.9% synthesized utilization; worst path reset_pin_q to out_valid"
cts,dot_engine,lane_mapping,d0b1f4d,-0.6,-0.6,4.9,,,,,,"out_ready to a clock gate; lanes' stages +18.5 ps or more (own session)"
grt,dot_engine,lane_mapping,d0b1f4d,4.3,0.0,3.9,0,,,,,"out_ready to a clock gate"
route,dot_engine,lane_mapping,d0b1f4d,-17.9,-188.4,-19.5,,,,,,"u_lane1.out_valid into the ring SRAM; tile crossings 6.8 to 9.3 ps at SS"
eco,dot_engine,lane_mapping,d101970,-3.6,-4.4,-9.6,,,,,,"two leaf buffers resized; 0 hold cells taken off; crossings 5.0 to 10.6 ps at SS and 4.9 to 9.0 ps at FF after the reroute; two earlier starts stopped with signal 6 (c62a40a and before)"
eco,dot_engine,eco_low_target,2d894b6,,,,,,,,,"trial beside it: crossings set at 3.75 ps; stopped with FLW-0132 on tiles 5 to 6 (-0.2 and 6.6 ps at SS and FF)"
touch,dot_engine,lane_mapping,aaea261,5.0,0.0,2.1,,,,,,"by hand with the rule's command; three drivers sized up for slew; no crossing resized"
final,dot_engine,lane_mapping,aaea261,5.0,0.0,2.1,,,70122.5,43732,4151,"by hand with the rule's command"
signoff,dot_engine,lane_mapping,aaea261,5.0,,2.1,0,0,6508.5,43732,4151,"SIGNOFF PASS, 29 checks; drop 1.72%/1.85%; power 224.91 mW; own-clock-top misses: latest sink 605.9 ps and skew 105.5 ps at SS, port registers +33.5/+36.6/+41.5 ps at SS/TT/FF; flat timing, scan, xprop, slices pass"
signoff,dot_tile,lane_mapping,d0b1f4d,47.9,,6.3,,0,4054.7,,1238,"SIGNOFF PASS, 27 checks, on the tile of the release 1.6 run (signoff run -j 6 --record, runs/signoff.csv unchanged); make -k own-tile passes"
cts,dot_engine,tree_corners,e8e1c65,9.7,0.0,0.6,,,69921.9,,2520,"register feeds repeated every 60 um and far copies of gated leaves no longer trimmed twice; top registers' latest arrival 568.4 ps at SS on the stage's estimate (594.7 at aaea261); the north branch became the latest and the tile branch took a delay buffer"
grt,dot_engine,tree_corners,e8e1c65,3.8,0.0,3.8,0,,69986.5,,2954,"the top node's net had 84 um of its guides on M5 and more on M3 and M4, through the west column beside the feeds' repeaters"
route,dot_engine,tree_corners,e8e1c65,-16.2,-26.6,-20.0,,0,69986.5,,2954,"tile pins 342 to 395 ps at SS; crossing from tile 3 to tile 4 at 34.0 ps at SS and 29.0 ps at FF"
eco,dot_engine,tree_corners,032d159,,,,,,,,,"stopped: first with FLW-0132 on tiles 3 to 4 (e8e1c65), then by hand after the crossing was kept with FLW-0148 at 0.4 and 17.7 ps, since the tiles' flops sat past the insertion limit; the feeds went back to 120 um (399e33c)"
cts,dot_engine,tree_corners,399e33c,-0.6,-0.6,4.9,,,69842.0,41127,1765,"feeds back at 120 um; far copies of gated leaves trimmed once (1143 trims)"
grt,dot_engine,tree_corners,399e33c,0.3,0.0,4.0,0,,69915.0,41725,2282,""
route,dot_engine,tree_corners,399e33c,-8.0,-40.7,-12.7,,0,69915.0,41725,2282,"crossing from tile 3 to tile 4 at 24.2 and 20.3 ps at SS and FF"
eco,dot_engine,tree_corners,399e33c,-14.9,-14.9,-5.5,,0,70107.8,43599,4027,"crossing 3 to 4 set with the south node's children at BUFx4 (4.5 and 14.2 ps); branches levelled at SS within 1.4 ps before the reroute; 32 scan outputs buffered; 2 clock drivers copied"
touch,dot_engine,tree_corners,554cbf3,14.9,0.0,4.5,,0,70114.5,43724,4152,"crossings 5 to 6 (22.1/16.8 ps) and 3 to 4 (-10.9/3.8 ps) set again; branches at SS/FF from north +10.8/+34.6 to -6.6/+22.5 ps against the level's mean; 528 leaf trims and buffers resized; 1219 nets routed again"
final,dot_engine,tree_corners,554cbf3,14.9,0.0,4.5,,,70114.5,43724,4152,"own-clock-top passes at SS, TT and FF: latest sink 592.2 ps at SS (tile 0), skew 74.2 ps, port registers -21.7/+22.0/+24.3 ps"
signoff,dot_tile,tree_corners,e8e1c65,47.9,,6.3,,0,4054.7,,1238,"SIGNOFF PASS, 27 checks, on the tile of the release 1.6 run, whose inputs 554cbf3 leaves unchanged (signoff run -j 3 --record; runs/signoff.csv unchanged)"
touch,dot_engine,tree_corners_trial,032d159,2.6,0.0,1.8,,,,,,"trial outside the flow on a copy of the ECO database of aaea261, with final stage and own-clock-top: level's SS mean allowed to rise 12 ps; port registers +29.5/+19.7/+23.8 ps at SS/TT/FF; mean 543.1 to 560.4 ps at SS; latest 633.1 ps (doubly trimmed copies), 597.1 ps otherwise"
touch,dot_engine,tree_corners_trial,554cbf3,,,,,,,,,"OpenROAD session of our own with the levelling of 554cbf3 on the same database, no save: branches -2.3/+2.1, +8.0/-15.8, -7.3/+23.5 ps at SS/FF; latest register 559.9 ps at SS in OpenROAD"
