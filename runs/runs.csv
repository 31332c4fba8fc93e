run,level,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
lane-place-1,vpu_lane,3_place,0.000,0.000,-0.012,not routed,not routed,3672.1,26230,56.2,SS with 5% derates and 30 ps uncertainty; ideal clocks; worst setup path +0.091
top-place-1,vpu_top,3_place,0.000,0.000,-0.000,not routed,not routed,5107.3,30962,89.2,lanes as placed-lane abstracts; SQ_DEPTH 16; worst setup path +0.059
lane-route-1,vpu_lane,5_1_grt (stopped),0.000,0.000,0.010,5051 edges (short route),not routed,,,58.0,commit 848173b; 5 um bank channels; overflow only at the banks; floorplan changed
lane-route-2,vpu_lane,6_final (GDS; sign-off FAIL),-0.137,-0.184,-0.035,0,0,4048.0,30091,60.8,commit 19398a6 flow; RTL 684bad6; slew 151 pins over; IR 1.17%; clock slew 165 ps
lane-eco-1,vpu_lane,6_final (repair and full reroute),-0.142,-1.011,-0.006,0,0,,,,repair on routed lane-route-2; incremental route stopped at 418693 violations; full reroute undid the setup repair
lane-size-1,vpu_lane,5_1_grt (failed),,,-0.071,22 edges,not routed,,,,outline 118.67 x 79.11 um from the routed cell area; GRT-0232 after hold repair added 1528 cells
top-cts-1,vpu_top,4_cts,0.000,0.000,,not routed,not routed,5686.2,35595,,lanes as lane-route-2 views; taps spread 1.0 ps; skew across both levels 138.9 ps at SS; 2263 hold buffers after the scan order by clock net
lane-route-3a,vpu_lane,6_final (sign-off FAIL),0.042,0.000,0.003,0,12454 at sign-off (router 0),4013.9,29280,56.6,outline 117.855 x 78.57 um; scan order changed function (89 registers); banks cut off from the grid; repair stage lost the router's patches
top-route-1,vpu_top,5_1_grt (failed DPL-0036),-0.001,-0.001,-0.052,0,not routed,,41094,,tree stage of top-cts-1; band clock nets on M6 and M7; 1967 hold endpoints at global route; 764 cells not legalised at the band east end
lane-route-3,vpu_lane,5_4_eco (crashed),-0.008,-0.009,-0.018,0,0 (router),,,,flow of ba86be7 with its three fixes; the repair stage's incremental route reported 1281944 violations and crashed after extraction in the same session
lane-eco-3,vpu_lane,6_final (not judged),0.000,0.000,-0.000,0,266 (router),,,,repair on lane-route-3 with extraction in a session of its own; DRT-1231 once; the incremental route ended its 64 passes at 266 violations
lane-route-3b,vpu_lane,6_final (sign-off FAIL),-0.008,-0.009,-0.018,0,0,4034.8,29483,56.9,lane-route-3 with the repair stage off; equivalence LVS routing DRC and grid pass; 74 slew pins over (760 ps); port skew 80.8 ps; clock slew 160 ps; IR 0.59%
lane-route-4,vpu_lane,6_final (sign-off FAIL),-0.028,-0.035,0.006,0,1,4041.2,29422,56.9,ICGx8DC clock gates from the tree stage; port skew 69.4 ps on 20 registers; clock slew 118 ps on 6 pins; one router short at bank 0
top-route-2,vpu_top,6_final (GDS; sign-off FAIL),-0.176,-2.993,-0.088,0,162 (router); 572 at sign-off,5682.5,35475,90.2,die 247.87 x 199.30 um on lane-route-3b views; no repair at global route; 13 detailed-route passes; skew across both levels 261.2 ps at SS; IR 8.89%
top-route-3,vpu_top,5_2_route (stopped in pass 3),0.000,0.000,0.006,0,not routed,,,,52 um band and denser mesh on lane-route-4 views; repair at global route with cells held; 0 overflow after 14 rounds; stopped for top-route-4
top-route-4,vpu_top,6_final (GDS; sign-off FAIL),0.012,0.000,0.004,0,52 (router); 865 at sign-off,5824.1,36301,85.4,die 247.87 x 211.30 um; band flops kept in synthesis; slack and clocks pass; 20 slew pins; IR 2.15% VDD 3.04% VSS; skew across both levels 125.7 ps at SS; rtl structure crossings pass
lane-eco-4,vpu_lane,6_final (sign-off OPEN),0.039,0.000,0.000,0,2,4054.9,29534,57.1,repair stage on lane-route-4: 3 copied clock buffers then timing repair and one incremental route of 288 nets for 24 passes; port skew 51.7 ps; clock slew 49.7 ps; 24 slew pins over (449 ps); 2 router violations at the pin edge
top-route-5,vpu_top,6_final (GDS; sign-off FAIL on a stale pending row),0.019,0.000,0.007,0,3 (router); 23 at sign-off,5793.2,35912,85.3,grid fix of adff478 on lane-eco-4 views; slack clocks rtl lvs pass; 39 slew pins; IR 2.54% VDD 2.72% VSS; skew across both levels 110.7 ps at SS
lane-eco-5,vpu_lane,6_final (SIGNOFF PASS),0.042,0.000,0.008,0,0,4036.2,29275,56.9,second repair round on lane-eco-4: 4 repeaters at the midpoints of detoured wires then 275 hold buffers removed and 12 added and one incremental route of 180 nets in 7 passes; slew worst 313 ps; port skew 51.6 ps; 0 router violations
top-eco-5,vpu_top,6_final (sign-off of routing drc electrical only),0.046,0.000,0.007,0,0 (router); 0 at sign-off,5870.0,37961,85.4,repair stage and triple-width trunk tried on top-route-5: 144 buffers and 59 hold buffers; 664 nets routed to 0 violations in 6 passes; routing drc electrical pass
top-route-6,vpu_top,6_final (GDS; sign-off FAIL on four stale pending rows; routing open),0.036,0.000,0.008,0,0 (router); 2 at sign-off,5809.7,36047,85.4,lane-eco-5 views with derates; own lane M8 and bank M5 straps; 20 scan chains of 950 to 952; triple-width trunk; two repair rounds on the routed top; IR 1.66% VDD 1.59% VSS; DRC 0; 2 M6 spacing markers at the taps; skew across both levels 116.0 ps at SS
top-route-7,vpu_top,6_final (GDS; SIGNOFF OPEN on routing),0.029,0.000,0.009,0,0 (router); 23 at sign-off,5807.3,36049,85.4,trunk rule spacing 0.072 um from the tree stage on top-route-6 placement; 28 checks pass; 23 M6 spacing markers at the trunk; tap spread 2.8 ps; skew across both levels 110.8 ps at SS
top-eco-7,vpu_top,6_final (trial; sign-off FAIL only on the routing pending row),0.028,0.000,0.010,0,0 (router); 0 at sign-off,5807.3,36049,85.4,minimum-width trunk with double spacing tried on top-route-7 by a scratch step: trunk and 44 nets rerouted to 0 violations; 29 checks pass and every routing item passes
lane-eco-6,vpu_lane,6_final (trial; sign-off FAIL on slew),0.041,0.000,0.007,0,0,4041.0,29339,56.9,late-gate rule in the clock repair of 75698ca: 3 gates moved; sinks 191.6 to 283.0 ps at SS (91.4 ps spread); 92 hold buffers in the first round; 16 slew pins over (worst 346 ps) on two wires that the second round measured too short; rule taken out in 3323477
clean-1,vpu_lane,6_final (SIGNOFF PASS),0.042,0.000,0.008,0,0,4090.7,29275,56.9,make signoff from a clean checkout of 13829d7; netlist and views equal to lane-eco-5's
clean-1,vpu_top,6_final (SIGNOFF PASS recorded),0.032,0.000,0.007,0,0 (router); 0 at sign-off,5825.7,36241,85.4,make signoff from a clean checkout of 13829d7; minimum-width trunk routes clean; DRT-1231 on a scan enable pin in the first repair round mended by naming net5891; skew across both levels 110.9 ps at SS; band leaf offset -10.8 ps at FF
lane-eco-8,vpu_lane,6_final (scratch trial; electrical slack routing drc pass),0.040,0.000,0.007,0,0,,,56.9,second round rerun on lane-eco-6's first-round output with a wire graph split at T-junctions and repeaters on the far loads only: 5 repeaters; 0 router violations after 9 passes; no slew pin over (worst 315.6 ps); other checks not run
lane-clock-1,vpu_lane,6_final (sign-off FAIL on hold at FF; rebuilt not refreshed),0.036,0.000,-0.003,0,0,3972.6,,56.2,clock gates split at the bank columns and placed at their registers; builder's delay buffers replaced by a branch balance; sinks 165.6 to 222.4 ps at SS at the tree stage and 186.0 to 277.5 ps routed (91.5 ps); 99.6 to 193.2 ps at FF; 19 input hold endpoints miss by up to 2.8 ps at FF
lane-clock-2,vpu_lane,6_final (sign-off FAIL on 6 slew pins; rebuilt not refreshed),0.023,0.000,0.004,0,0,3989.8,,56.4,lane-clock-1 with the branches balanced again on the routed wires in the clock repair round (3 delays out 39 in); sinks 207.9 to 289.3 ps at SS (81.4 ps) and 111.5 to 192.2 ps at FF (80.7 ps)
top-clock-1,vpu_top,6_final (sign-off FAIL on levels and record only),0.042,0.000,0.003,0,0,5796.7,,85.4,on lane-clock-1's views and GDS; tree buffers named *_cell (no STA-1652 in the repair rounds); lanes' reset branch (rst_n budget +63.2 ps); skew 96.6 ps at SS and 98.2 ps at FF; band leaf offset -19.4 ps at FF; neighbour hold +13.0 ps at FF
lane-clock-3,vpu_lane,4_cts (tree-stage trials; not routed),0.000,0.000,0.006,,,,,,clock wires estimated at the routed 45.5 ohm and 0.225 fF a um (lane-clock-1 extracted); long hops split with 8 buffers; sinks 227.1 to 289.9 ps at SS on those values; the latest branch set by the tree depth
lane-finish-1,vpu_lane,6_final (electrical and slack groups only; pass),0.023,0.000,0.004,0,0,4044.6,,,second repair round of b901600 on lane-clock-2: wires within 10% of the slew limit get repeaters (27); loads found by the timing graph's pins; no slew pin over 320 ps (worst 285.7 ps)
top-band-1,vpu_top,5_2_route (trial; no repair rounds; no sign-off),0.000,0.000,0.010,0,0,,,,band pads BUFx24_ASAP7_75t_SL balanced to the lanes' register mean 6 ps early at SS on lane-clock-1's views; routed leaf offset +1.6 ps at SS and -9.2 ps at FF; skew 96.2 and 97.7 ps
clean-2,vpu_lane,6_final (SIGNOFF PASS with --record and --release),0.023,0.000,0.004,0,0,3990.2,28688,56.4,make signoff from a clean checkout of 27d6345 (release 1.0); byte-equal to lane-finish-1; lane clock pin to latest sink 289.7 ps at SS (fails 250)
clean-2,vpu_top,6_final (SIGNOFF PASS with --record and --release),0.024,0.000,0.010,0,0,5922.5,36494,85.6,make signoff from a clean checkout of 27d6345 (release 1.0); skew 83.9 ps at SS and 81.0 ps at FF; band leaf offset +8.5 ps and -2.8 ps; flat hold +8.0 ps at FF
lane-clock-4,vpu_lane,6_final (development run; no sign-off),,,0.008,0,0,4067.6,,,scripted two-level clock distribution to the gates (runs/lane-clock-4.patch); lane clock pin to latest sink 197.3 ps routed and 208.4 ps after the repair rounds at SS; banks 109 ps ahead after the clock repair round; flow setup +6.3 ps
top-neighbour-1,vpu_top,5_4 repair rounds and 6_final rerun on clean-2's 5_2_route at 4 threads (evaluation; no sign-off),0.026,0.000,,0,,,,,lanes' launches timed 36 ps (SS) and 27 ps (FF) early in hold repair; neighbour class +11.2 ps at FF with a tap 15 ps early (clean-2 -1.8); 77 more hold buffers
lane-clock-5,vpu_lane,6_final (development run; SIGNOFF PASS without --record),0.021,0.000,0.000,0,0,3990.7,28590,56.4,two-level clock distribution in the flow; lane clock pin to latest sink 242.6 ps at SS (clean-2 289.7); banks 88.4 ps ahead at SS and 52.1 ps at FF; setup before the second round +23.0 ps (clean-2 -383.1)
top-clock-2,vpu_top,6_final (development run; SIGNOFF FAIL: electrical),0.036,0.000,0.010,0,0,5848.1,36133,85.5,on lane-clock-5's views; slew 330.4 and 320.1 ps on two nets into the lanes' wi inputs; skew across both levels 142.2 ps at SS (fails 100; the banks 88 ps ahead); tap slew 8.4 and 9.2 ps over the views' figure; neighbour hold passes over +-15 ps taps (FF +12.1 ps)
lane-clock-6,vpu_lane,6_final (development run; SIGNOFF FAIL: slack),0.018,0.000,-0.002,0,0,3990.9,28593,56.4,lane-clock-5's routed tree with the banks aimed 40 ps ahead at SS (41.8 ps at SS and 25.2 ps at FF) and views at 34/29/24 ps of pin slew; latest sink 244.0 ps at SS; hold -2.1 ps at FF on ctl_rd_addr[10] to rd_addr_q[10]
lane-clock-7,vpu_lane,6_final (development run; SIGNOFF PASS without --record),0.020,0.000,0.007,0,0,3994.5,28639,56.4,lane-clock-5's routed tree; the repair rounds source the SDC on the routed tree (port budgets from the tree's mean register) and upsize drivers of slow short wires; hold at FF +7.2 ps (lane-clock-6 -2.1); latest sink 244.1 ps at SS
top-clock-3,vpu_top,6_final (development run; SIGNOFF PASS without --record),0.025,0.000,0.010,0,0,5834.2,35951,85.4,on lane-clock-7's views; 15 drivers upsized in the second round and no pin over the slew limit; skew across both levels 86.7 ps at SS and 61.9 ps at FF; tap slew under the views' figure; band offset +9.6 ps SS and -3.9 ps FF; every target script and flat timing pass
clean-3,vpu_lane,6_final (release 1.1; SIGNOFF PASS with --record and --release),0.020,0.000,0.007,0,0,3994.5,28639,56.4,make signoff from a clean checkout of 61b0150 at 7 threads; signed off at fb82b3a; latest sink 244.1 ps at SS; byte for byte lane-clock-7
clean-3,vpu_top,6_final (release 1.1; SIGNOFF PASS with --record and --release),0.025,0.000,0.010,0,0,5834.2,35951,85.4,every target script and flat timing pass; skew across both levels 86.7 ps at SS and 61.9 ps at FF; band offset +9.6 ps SS and -3.9 ps FF; neighbour class +8.9 ps at FF over the tap sweep; byte for byte top-clock-3
top-band-2,vpu_top,5_2_route (trial; first repair round stopped by DRT-1231),,,,0,,,,,BAND_LEAF_OFFSET -8.5 (uncommitted) on clean-3's lane; band offset before repair +5.3 ps SS and -7.6 ps FF against clean-3's +8.6 and -4.3 at the same stage; router stopped at u_stq.g_entry[11].line_q[13]/SE twice
gate-1,vpu_lane,4_cts (development),0.000,0.000,,not routed,not routed,,,,gated bank clocks (51ee7a5 and d96151e); 8 bank gates on the banks' branch; banks 38.9 ps ahead with no delay buffer; 1146 hold buffers after the tree
gate-1,vpu_top,4_cts (development; release 1.1 lane views),0.000,0.000,,not routed,not routed,,,,8 store-queue bank gates beside their pins 42.0 ps ahead; band aimed -7.8 ps on the LVT tree read -4.8 ps SS and -18.1 ps FF
band-slvt-1,vpu_top,4_cts (trial; release 1.1 lane views),0.000,0.000,,not routed,not routed,,,,band tree in SLVT; band aimed -7.8 ps read -6.8 ps SS and -8.3 ps FF (1.5 ps apart against 13.3 with LVT); 220 pads; adopted in db346a6 at -9.5
clean-4,vpu_lane,6_final (release 1.2 run; SIGNOFF PASS with --record and --release),0.044,0.000,0.007,0,0,3925.5,28165,55.6,make signoff from a clean checkout of fe7171f at 7 threads; macro clocks gated; power_mw 36.90 (goal 42); latest sink 218.3 ps at SS; banks 38.4 ps ahead at SS and 20.5 ps at FF
clean-4,vpu_top,6_final (release 1.2 run; SIGNOFF PASS with --record on the third run and with --release; flat hold at FF +6.6 ps),0.033,0.000,0.010,0,0,5878.8,36237,85.5,top stages from db346a6 (SLVT band tree); first sign-off failed slew at 3 pins; last repair rounds from b04474d split net7986 into 8 groups; band +1.6 ps SS and +2.1 ps FF; skew 93.2 ps SS; die 103.95 mW at TT (estimate)
flat-hold-1,vpu_top,trace on clean-4's 6_final (no new database),0.033,0.000,0.007,0,0,5878.8,36237,85.5,flat hold at FF +6.6 ps: 40 endpoints under +8.0 all u_stq.g_return data_q from ld_data; flat reference register 187.5 ps against the top's 191.0 ps at FF; lane-internal worst +8.21 ps flat; led to ea52b18
clean-5,vpu_lane,6_final (release 1.2 run; SIGNOFF PASS with --record and --release),0.044,0.000,0.007,0,0,3925.5,28165,55.6,make signoff from an empty build/ at ea52b18 at 7 threads; the lane's netlist DEF LEF and Liberty have clean-4's SHA-1 sums; power_mw 36.90 (goal 42)
clean-5,vpu_top,6_final (release 1.2 run; SIGNOFF PASS with --record and --release),0.029,0.000,0.010,0,0,5885.2,36325,85.5,inputs on clk repaired against -5 ps (ea52b18); stopped at the last round's early exit (no extraction copied) and resumed at 2512b93; no router stop; band +0.8 ps SS and +1.4 ps FF; skew 86.5 ps SS; power_mw 184.49; die 103.98 mW at TT (estimate)
clean-6,vpu_lane,6_final (release 1.3 run; SIGNOFF PASS with --record and --release),0.044,0.000,0.007,0,0,3925.5,28165,55.6,lane stages from an empty build/ at ebd7975 (crossing mend; lane RTL unchanged); LEF and Liberty equal to the committed abstract; sign-off figures equal to clean-5's records
clean-6,vpu_top,6_final (release 1.3 run; SIGNOFF PASS with --record and --release after the clock stage),0.030,0.000,0.010,0,0,5923.3,36815,85.6,RTL ebd7975 (crossing mend); first sign-off failed clock slew 64.4 ps at TT on ro_held[42]; clock stage of 39294d9 (one leaf buffer copy and 21 hold buffers) run on the routed database; skew 75.3 ps SS; power_mw 184.74; die 103.99 mW at TT (estimate)
clean-7,vpu_lane,6_final (release 1.4 run; SIGNOFF PASS with --record and --release),0.044,0.000,0.007,0,0,3925.5,28165,55.6,one make signoff from a clean checkout of 999e825 (lane RTL unchanged); LEF and Liberty equal to the committed abstract; sign-off figures equal to clean-5's and clean-6's records
clean-7,vpu_top,6_final (release 1.4 run; SIGNOFF PASS with --record and --release),0.041,0.000,0.010,0,0,5906.4,36595,85.6,one make signoff from a clean checkout of 999e825 (report port mend); one router stop in the first repair round passed on its second attempt; last rounds and clock stage found nothing to repair; skew 79.2 ps SS; power_mw 184.21; die 103.43 mW at TT (estimate)
