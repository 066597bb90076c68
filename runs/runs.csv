run,record,commit,level,stage_reached,wns_slow_ns,tns_slow_ns,hold_fast_ns,overflow,drc_markers,cell_area_um2,note
1,01_trial_synthesis.rst,b08b510,dsc_lane,synthesis,,,,,,,"WINDOW_DEPTH 12 to 24 trial; 24 chosen, 13,493 cells"
2,02_lane_placement.rst,e472482,dsc_lane,placement,0.407,0,,0,,,"flow's estimate at placement, ideal clocks"
3,03_top_placement.rst,e472482,dsc_top,placement,0.491,0,,11 edges (trial global route),,,"region widened from 360 to 560 um; two SDC faults fixed"
4,04_lane_routed.rst,5b364be,dsc_lane,GDS,1.019,0,0.096,0,0,285104,"sign-off timing, layout, drc, lvs pass"
5,05_lane_signoff_1.rst,1221b0f,dsc_lane,sign-off,1.019,0,0.096,0,0,285104,"SIGNOFF FAIL: structure, mutants, record"
6,06_top_routed.rst,5b364be,dsc_top,GDS,1.506,0,0.107,0,0,226196,"port buffers, reset-pin hold in shift, sdc input delays fail"
7,07_mutants.rst,483bf49,both,bench,,,,,,,"mutants 20 to 29 of 30 (top), 23 to 30 of 30 (lane)"
8,08_top_west_column.rst,7bb91da,dsc_top,GDS,0.592,0,0.144,0,0,,"timing and layout groups pass"
9,09_signoff.rst,483bf49,dsc_lane,sign-off,1.019,0,0.096,0,0,285104,"SIGNOFF PASS"
10,09_signoff.rst,a2be3e3,dsc_top,sign-off,0.542,0,0.144,0,0,229355,"SIGNOFF PASS; own target checks pass"
11,10_r1_assertion.rst,45db674,both,bench,,,,,,,"R1 port-rule assertion on every macro; the planted fault fails 11 of 12 runs; top control mutants 18 of 20"
12,11_integrator_check.rst,45db674,dsc_top,hand-off,,,,,,,"first hand-off build; through-lane ports up to 0.11 ns from flat, lane views then read scaled parasitics"
13,12_clean_signoff.rst,cdb0396,both,sign-off,0.545,0,0.130,0,0,228623,"SIGNOFF PASS at both levels in a fresh clone, before the bench changes"
14,12_clean_signoff.rst,7afee38,dsc_lane,sign-off,1.019,0,0.096,0,0,285104,"SIGNOFF PASS, make signoff from a fresh clone, fault planted and caught"
15,12_clean_signoff.rst,7afee38,dsc_top,sign-off,0.545,0,0.130,0,0,228623,"SIGNOFF PASS, same run; own checks, scan shift, reset X and integrator's check pass"
16,12_clean_signoff.rst,cf64acb,dsc_lane,release,1.019,0,0.096,0,0,285104,"signoff run --release: SIGNOFF PASS, nothing open; release 1.0"
17,12_clean_signoff.rst,cf64acb,dsc_top,release,0.545,0,0.130,0,0,228623,"signoff run --release: SIGNOFF PASS, nothing open; own checks and integrator's check pass"
18,13_eco_rounding.rst,eada31e,dsc_lane,sign-off,1.019,0,0.096,0,0,285104,"SIGNOFF PASS, make signoff from a fresh clone with the ECO, figures as in release 1.0"
19,13_eco_rounding.rst,eada31e,dsc_top,sign-off,0.545,0,0.130,0,0,228623,"SIGNOFF PASS, same run, release 1.0's top rebuilt unchanged"
20,13_eco_rounding.rst,eada31e,dsc_top_eco,sign-off,0.544,0,0.130,0,0,229458,"SIGNOFF OPEN, same run: 72 cells added, none moved, 147 nets rerouted; error goal open at -514 against -500"
21,13_eco_rounding.rst,5bf3333,dsc_top_eco,release,0.544,0,0.130,0,0,229458,"signoff run --release: SIGNOFF FAIL on the error goal alone, 32 checks pass; release 1.1 not signed off"
22,14_eco_quarter_rounding.rst,46a3066,dsc_lane,sign-off,1.019,0,0.096,0,0,285104,"SIGNOFF PASS, make signoff from a fresh clone with the 1.2 ECO, figures as in release 1.0"
23,14_eco_quarter_rounding.rst,46a3066,dsc_top,sign-off,0.545,0,0.130,0,0,228623,"SIGNOFF PASS, same run, release 1.0's top rebuilt unchanged"
24,14_eco_quarter_rounding.rst,46a3066,dsc_top_eco,sign-off,0.546,0,0.130,0,0,234067,"SIGNOFF PASS, same run: 526 cells added, none moved, 836 nets rerouted; error +145 mcounts"
25,14_eco_quarter_rounding.rst,ccdfe2d,dsc_top_eco,release,0.546,0,0.130,0,0,234067,"signoff run --release: SIGNOFF PASS, nothing open, 33 checks pass; release 1.2 signed off"
26,15_handoff_1_3.rst,3d4d664,dsc_lane,sign-off,1.019,0,0.096,0,0,285104,"SIGNOFF PASS, make signoff from a fresh clone, layout files equal to release 1.2's"
27,15_handoff_1_3.rst,3d4d664,dsc_top,sign-off,0.545,0,0.130,0,0,228623,"SIGNOFF PASS, same run, release 1.0's top rebuilt unchanged"
28,15_handoff_1_3.rst,3d4d664,dsc_top_eco,sign-off,0.546,0,0.130,0,0,234067,"SIGNOFF PASS, same run; hand-off views of both modes within 0.010 ns of flat timing, reset pins within 0.002 ns; flat on cell revision 0.1.4 +0.306 / +0.078 ns"
29,15_handoff_1_3.rst,3b552b3,dsc_top_eco,release,0.546,0,0.130,0,0,234067,"signoff run --release: SIGNOFF PASS, nothing open, 33 checks pass; release 1.3 signed off"
30,16_g125_global_route.rst,689fc03,dsc_lane_125,placement,-0.159,-9.386,,,,276384,"125 MHz grade at 8.0 ns, fresh clone; flow's estimate at placement, ideal clocks; technology via resistances"
31,16_g125_global_route.rst,689fc03,dsc_lane_125,global route,0.497,0,0.105,0 (2 edges into the adjustment's reserve),,285504,"offsets 1.008 to 1.177 ns; hold cells 0.25%; all groups meet in both modes"
32,16_g125_global_route.rst,689fc03,dsc_top_125,placement,-0.236,-0.238,,,,220059,"125 MHz grade at 8.0 ns, same run; reset synchronisers in a region by the pins"
33,16_g125_global_route.rst,689fc03,dsc_top_125,global route,0.174,0,0.101,0 (26 edges into the adjustment's reserve),,229880,"reset pins +0.150 ns; shift-mode hold misses on 48 bus-to-core crossing endpoints at fast (-0.193 ns), left to the routed stages"
34,17_g125_routed.rst,3956d99,dsc_lane_125,routed,0.566,0,0.097,0 (2 edges into the adjustment's reserve),0,285431,"flow's extraction after the trim; SRAM offsets 1.041 to 1.056 ns (target 1.05 +- 0.02)"
35,17_g125_routed.rst,3956d99,dsc_top_125,routed,0.462,0,0.134,0 (20 then 14 edges into the adjustment's reserve),0,233809,"shift-mode hold repaired in 7_eco (457 cells, 2.15% hold cells); reset synchronisers' branch set again after routing"
36,17_g125_routed.rst,3956d99,dsc_lane_125,signoff,0.634,0,0.122,,0,285431,"clean make signoff: SIGNOFF PASS, 32 checks, record against the working build's figures"
37,17_g125_routed.rst,3956d99,dsc_top_125,signoff,0.475,0,0.148,,0,233809,"clean make signoff: SIGNOFF PASS, 33 checks; shift hold at fast +0.078 ns (reset removal)"
38,17_g125_routed.rst,b18d442,dsc_lane_125,release,0.634,0,0.122,,0,285431,"signoff run --release: SIGNOFF PASS, nothing open, 32 checks pass"
39,17_g125_routed.rst,b18d442,dsc_top_125,release,0.475,0,0.148,,0,233809,"signoff run --release: SIGNOFF PASS, nothing open, 33 checks pass; release 1.4 signed off"
40,18_lp_routed.rst,16fa22a,dsc_lane_lp,global_route,0.553,0,0.102,0 (5 then 2 edges into the adjustment's reserve),,289914,"low-power revision, 16 new gates; flow's estimate on global routes; gating slack +1.532 ns or more at slow"
41,18_lp_routed.rst,16fa22a,dsc_top_lp,global_route,0.707,0,0.100,0 (283 then 55 edges into the adjustment's reserve),,231815,"low-power revision, 8 new gates; shift-mode hold at fast -0.198 ns before the repair in 7_eco"
42,18_lp_routed.rst,16fa22a,dsc_lane_lp,routed,0.640,0,0.076,,0,289804,"sign-off power 13.03 mW (goal 15.97; release 1.3: 18.80); SRAM offsets 1.042 to 1.067 ns; preview of slack, clocks, electrical: PASS"
43,18_lp_routed.rst,16fa22a,dsc_top_lp,routed,1.005,0,0.135,,0,236645,"sign-off power 55.49 mW with four revised lanes (goal 68.75; release 1.3: 80.89); hold cells 2.52%; preview of slack, clocks, electrical: PASS"
44,18_lp_routed.rst,77a415a,dsc_lane_lp,signoff,0.771,0,0.119,,0,289803,"build made from empty; signoff run --record: SIGNOFF PASS, 31 checks; power 13.03 mW; the revision's figures recorded"
45,18_lp_routed.rst,77a415a,dsc_top_lp,signoff,1.019,0,0.091,,0,236645,"build made from empty; signoff run --record: SIGNOFF PASS, 32 checks; power 55.49 mW; hold is the core reset's shift-mode removal at fast"
46,19_lp_release.rst,8c05270,dsc_lane_lp,global_route,0.903,0,0.101,0,,258982,"patch without the dead branches: 10,207 cells, utilisation 50.0% under the 52 +- 1% band"
47,19_lp_release.rst,8c05270,dsc_top_lp,global_route,0.767,0,0.101,0 (265 then 40 edges into the adjustment's reserve),,228307,"patch without the dead branches; shift-mode hold left to the repair in 7_eco as before"
48,19_lp_release.rst,8c05270,dsc_lane_lp,routed,0.888,0,0.094,,0,258895,"flow's extraction; hold cells 0.36%; SRAM offsets 1.048 to 1.063 ns"
49,19_lp_release.rst,8c05270,dsc_top_lp,routed,0.909,0,0.138,,0,232907,"hold cells 2.58%; table offsets 0.985 and 0.906 ns; clock spread 0.319 ns, 0.098 ns without the reset synchronisers"
50,19_lp_release.rst,8c05270,dsc_lane_lp,signoff,0.994,0,0.124,,0,258895,"clean make signoff with the revision's figures recorded: SIGNOFF PASS, 31 checks; power 12.56 mW; branches 99.3%"
51,19_lp_release.rst,8c05270,dsc_top_lp,signoff,0.919,0,0.055,,0,232907,"clean make signoff with the revision's figures recorded: SIGNOFF PASS, 32 checks; power 53.61 mW; hold is the core reset's shift-mode removal at fast"
52,19_lp_release.rst,7cfcdfb,dsc_lane_lp,release,0.994,0,0.124,,0,258895,"signoff run --release: SIGNOFF PASS, nothing open, 32 checks pass, record 19 of 19"
53,19_lp_release.rst,7cfcdfb,dsc_top_lp,release,0.919,0,0.055,,0,232907,"signoff run --release: SIGNOFF PASS, nothing open, 33 checks pass; release 1.5 signed off"
54,20_spare_base.rst,879eff9,dsc_lane_spare,signoff,1.112,0,0.097,,0,264966,"working build, with the stage as it was before 879eff9 joined ties by proximity: SIGNOFF FAIL on parasitics, tie net spare_c10_low_0 extracted in two pieces; record had no row yet"
55,20_spare_base.rst,a56b4ec,dsc_lane_spare,routed,0.924,0,0.062,,0,264966,"26 clusters, 468 spare cells, reach 180.1 um; utilisation 50.0% logic, 50.4% with spares"
56,20_spare_base.rst,a56b4ec,dsc_top_spare,global_route,1.063,0,,0 (326 then 75 edges into the adjustment's reserve),,251552,"51 clusters, one in every square of the column on rows"
57,20_spare_base.rst,a56b4ec,dsc_top_spare,routed,1.025,0,0.136,,0,251552,"918 spare cells, reach 194.0 um; table offsets 0.943 and 0.945 ns"
58,20_spare_base.rst,a56b4ec,dsc_lane_trial,trial,0.924,0,0.082,,0,264966,"metal-only trial, inverter pair into _07954_: frozen, equiv, rtl, timing, antenna, routing, drc, lvs PASS; offsets equal the base's"
59,20_spare_base.rst,a56b4ec,dsc_top_trial,trial,1.025,0,0.136,,0,251552,"metal-only trial, inverter pair into _03298_: frozen, equiv, rtl, timing, antenna, routing, drc, lvs PASS; offsets equal the base's"
60,20_spare_base.rst,a56b4ec,dsc_lane_spare,signoff,1.112,0,0.097,,0,264966,"clean make -j3 signoff with the base's figures recorded: SIGNOFF PASS, 31 checks; power 12.89 mW"
61,20_spare_base.rst,a56b4ec,dsc_top_spare,signoff,1.236,0,0.088,,0,251552,"clean make -j3 signoff with the base's figures recorded: SIGNOFF PASS, 32 checks; power 55.99 mW; hold is the core reset's shift-mode removal at fast"
62,20_spare_base.rst,c178e48,dsc_lane_spare,signoff,1.112,0,0.097,,0,264966,"second clean make -j3 signoff, without --record: SIGNOFF PASS, 32 checks, record 19 of 19; figures equal the first clean run's"
63,20_spare_base.rst,c178e48,dsc_top_spare,signoff,1.236,0,0.088,,0,251552,"second clean make -j3 signoff, without --record: SIGNOFF PASS, 33 checks, record 19 of 19; figures equal the first clean run's"
64,20_spare_base.rst,c178e48,dsc_lane_spare,release,1.112,0,0.097,,0,264966,"signoff run --release: SIGNOFF PASS, nothing open, 32 checks pass, record 19 of 19"
65,20_spare_base.rst,c178e48,dsc_top_spare,release,1.236,0,0.088,,0,251552,"signoff run --release: SIGNOFF PASS, nothing open, 33 checks pass; hand-off within 0.008 ns of flat timing; release 1.6 signed off"
66,21_slave_core_reset.rst,90b9b3e,dsc_top_eco,signoff,0.722,0,0.137,,0,234350,"working build, first make signoff of release 1.7: SIGNOFF FAIL on electrical alone, u_pixel_path.weight_word[17] drives 9 loads after the rounding ECO (at most 8); fixed in 6ff888d"
67,21_slave_core_reset.rst,bd06ee6,dsc_top,signoff,0.725,0,0.137,,0,228814,"clean make -j3 signoff with figures recorded: SIGNOFF PASS, 29 checks; the top of the committed RTL without the rounding change"
68,21_slave_core_reset.rst,bd06ee6,dsc_top_eco,signoff,0.725,0,0.137,,0,234353,"clean make -j3 signoff with figures recorded: SIGNOFF PASS, 31 checks; power 80.82 mW; worst setup is a reset pin into its synchroniser"
69,21_slave_core_reset.rst,bd06ee6,dsc_top_125,signoff,0.295,0,0.068,,0,233867,"clean make -j3 signoff with figures recorded: SIGNOFF PASS, 31 checks; power 86.17 mW; hold is the core reset's shift-mode removal at fast"
70,21_slave_core_reset.rst,bd06ee6,dsc_top_lp,signoff,1.027,0,0.101,,0,233546,"clean make -j3 signoff with figures recorded: SIGNOFF PASS, 31 checks; power 53.60 mW"
71,21_slave_core_reset.rst,bd06ee6,dsc_top_spare,signoff,1.095,0,0.096,,0,249767,"clean make -j3 signoff with figures recorded: SIGNOFF PASS, 31 checks; power 55.99 mW; 51 clusters, reach 188.4 um"
72,21_slave_core_reset.rst,e85ed7a,dsc_top_eco,release,0.725,0,0.137,,0,234353,"signoff run --release: SIGNOFF PASS, nothing open, 33 checks pass, record 19 of 19; release 1.7 signed off"
73,21_slave_core_reset.rst,e85ed7a,dsc_top_125,release,0.295,0,0.068,,0,233867,"signoff run --release: SIGNOFF PASS, nothing open, 33 checks pass, record 19 of 19"
74,21_slave_core_reset.rst,e85ed7a,dsc_top_lp,release,1.027,0,0.101,,0,233546,"signoff run --release: SIGNOFF PASS, nothing open, 33 checks pass, record 19 of 19"
75,21_slave_core_reset.rst,e85ed7a,dsc_top_spare,release,1.095,0,0.096,,0,249767,"signoff run --release: SIGNOFF PASS, nothing open, 33 checks pass, record 19 of 19"
76,22_listed_misses.rst,2473add,dsc_lane_lp,signoff,0.994,0,0.124,,0,258895,"clean make -j3 signoff: nine SIGNOFF PASS; floorplan check and floorplan targets FAIL on the lane utilisation of 49.97% (52 +- 1); make exits 2"
77,22_listed_misses.rst,2473add,dsc_lane_spare,signoff,1.112,0,0.097,,0,264966,"same run: floorplan check and floorplan targets FAIL on the lane utilisation of 49.97% (52 +- 1); spare report passes"
78,22_listed_misses.rst,66757ce,dsc_lane_lp,signoff,0.994,0,0.124,,0,258895,"clean make -j3 signoff with figures recorded, runs/signoff.csv unchanged: nine SIGNOFF PASS; the utilisation a listed MISS at 49.97% in both checks; make exits 0 after 3,015 s"
79,22_listed_misses.rst,66757ce,dsc_lane_spare,signoff,1.112,0,0.097,,0,264966,"same run: the utilisation a listed MISS at 49.97% in both checks; spare report passes"
80,22_listed_misses.rst,7e31788,dsc_lane_lp,checks,0.994,0,0.124,,0,258895,"project checks again on the clean build of 66757ce with the lane's floorplan targets read without the lane's abstract: the utilisation a listed MISS at 49.97%, exit 0"
81,23_pending_misses.rst,5a85d8b,dsc_lane_lp,checks,0.994,0,0.124,,0,258895,"make lp-checks on the clean build of 66757ce with the miss read from signoff/pending row floorplan_lp: the utilisation a listed MISS at 49.97% in both checks, no FAIL, exit 0"
82,23_pending_misses.rst,5a85d8b,dsc_lane_spare,checks,1.112,0,0.097,,0,264966,"make spare-checks on the same build with row floorplan_spare: the utilisation a listed MISS at 49.97% in both checks, spare report passes, exit 0"
