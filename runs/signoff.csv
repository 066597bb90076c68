name,figure,value
dsc_lane,bench_event_latency_margin_cycles,3
dsc_lane,bench_events_per_cycle,4
dsc_lane,bench_pixel_latency_cycles,38
dsc_lane,cell_area_um2,285104
dsc_lane,core_area_um2,1.30266e+06
dsc_lane,die_area_um2,1.35403e+06
dsc_lane,excepted_endpoints,1534
dsc_lane,exceptions,6
dsc_lane,hold_slack_ns,0.096483
dsc_lane,max_delays_ns,8.68
dsc_lane,period_ns,8.68
dsc_lane,power_mw,18.7955
dsc_lane,setup_slack_ns,1.01882
dsc_lane,synth_cells,13490
dsc_lane,timed_endpoints,11560
dsc_lane,wire_length_um,825334
dsc_lane_125,bench_event_latency_margin_cycles,3
dsc_lane_125,bench_events_per_cycle,4
dsc_lane_125,bench_pixel_error_mcounts,145
dsc_lane_125,bench_pixel_latency_cycles,38
dsc_lane_125,cell_area_um2,285431
dsc_lane_125,core_area_um2,1.30266e+06
dsc_lane_125,die_area_um2,1.35403e+06
dsc_lane_125,excepted_endpoints,1534
dsc_lane_125,exceptions,6
dsc_lane_125,hold_slack_ns,0.122168
dsc_lane_125,max_delays_ns,8
dsc_lane_125,period_ns,8
dsc_lane_125,power_mw,20.0252
dsc_lane_125,setup_slack_ns,0.634276
dsc_lane_125,synth_cells,13571
dsc_lane_125,timed_endpoints,11560
dsc_lane_125,wire_length_um,787106
dsc_lane_lp,bench_event_latency_margin_cycles,3
dsc_lane_lp,bench_events_per_cycle,4
dsc_lane_lp,bench_pixel_error_mcounts,145
dsc_lane_lp,bench_pixel_latency_cycles,38
dsc_lane_lp,cell_area_um2,258895
dsc_lane_lp,core_area_um2,1.30266e+06
dsc_lane_lp,die_area_um2,1.35403e+06
dsc_lane_lp,excepted_endpoints,1558
dsc_lane_lp,exceptions,6
dsc_lane_lp,hold_slack_ns,0.123609
dsc_lane_lp,max_delays_ns,8.68
dsc_lane_lp,period_ns,8.68
dsc_lane_lp,power_mw,12.5627
dsc_lane_lp,setup_slack_ns,0.993797
dsc_lane_lp,synth_cells,10204
dsc_lane_lp,timed_endpoints,11590
dsc_lane_lp,wire_length_um,728285
dsc_lane_spare,bench_event_latency_margin_cycles,3
dsc_lane_spare,bench_events_per_cycle,4
dsc_lane_spare,bench_pixel_error_mcounts,145
dsc_lane_spare,bench_pixel_latency_cycles,38
dsc_lane_spare,cell_area_um2,264966
dsc_lane_spare,core_area_um2,1.30266e+06
dsc_lane_spare,die_area_um2,1.35403e+06
dsc_lane_spare,excepted_endpoints,1558
dsc_lane_spare,exceptions,6
dsc_lane_spare,hold_slack_ns,0.096611
dsc_lane_spare,max_delays_ns,8.68
dsc_lane_spare,period_ns,8.68
dsc_lane_spare,power_mw,12.8948
dsc_lane_spare,setup_slack_ns,1.11196
dsc_lane_spare,synth_cells,10204
dsc_lane_spare,timed_endpoints,11642
dsc_lane_spare,wire_length_um,737012
dsc_top,bench_event_latency_margin_cycles,3
dsc_top,bench_events_per_cycle,4
dsc_top,bench_pixel_latency_cycles,38
dsc_top,cell_area_um2,228814
dsc_top,core_area_um2,7.71074e+06
dsc_top,die_area_um2,7.83364e+06
dsc_top,excepted_endpoints,190
dsc_top,exceptions,16
dsc_top,hold_slack_ns,0.136689
dsc_top,max_delays_ns,8.68
dsc_top,period_ns,8.68
dsc_top,power_mw,80.7645
dsc_top,setup_slack_ns,0.724721
dsc_top,synth_cells,11257
dsc_top,timed_endpoints,8402
dsc_top,wire_length_um,1.15623e+06
dsc_top_125,bench_event_latency_margin_cycles,3
dsc_top_125,bench_events_per_cycle,4
dsc_top_125,bench_pixel_error_mcounts,145
dsc_top_125,bench_pixel_latency_cycles,38
dsc_top_125,cell_area_um2,233867
dsc_top_125,core_area_um2,7.71074e+06
dsc_top_125,die_area_um2,7.83364e+06
dsc_top_125,excepted_endpoints,190
dsc_top_125,exceptions,16
dsc_top_125,hold_slack_ns,0.067966
dsc_top_125,max_delays_ns,8
dsc_top_125,period_ns,8
dsc_top_125,power_mw,86.1719
dsc_top_125,setup_slack_ns,0.29487
dsc_top_125,synth_cells,11621
dsc_top_125,timed_endpoints,8418
dsc_top_125,wire_length_um,1.20491e+06
dsc_top_eco,bench_event_latency_margin_cycles,3
dsc_top_eco,bench_events_per_cycle,4
dsc_top_eco,bench_pixel_error_mcounts,145
dsc_top_eco,bench_pixel_latency_cycles,38
dsc_top_eco,cell_area_um2,234353
dsc_top_eco,core_area_um2,7.71074e+06
dsc_top_eco,die_area_um2,7.83364e+06
dsc_top_eco,excepted_endpoints,190
dsc_top_eco,exceptions,16
dsc_top_eco,hold_slack_ns,0.136689
dsc_top_eco,max_delays_ns,8.68
dsc_top_eco,period_ns,8.68
dsc_top_eco,power_mw,80.8201
dsc_top_eco,setup_slack_ns,0.724659
dsc_top_eco,synth_cells,11704
dsc_top_eco,timed_endpoints,8418
dsc_top_eco,wire_length_um,1.17893e+06
dsc_top_lp,bench_event_latency_margin_cycles,3
dsc_top_lp,bench_events_per_cycle,4
dsc_top_lp,bench_pixel_error_mcounts,145
dsc_top_lp,bench_pixel_latency_cycles,38
dsc_top_lp,cell_area_um2,233546
dsc_top_lp,core_area_um2,7.71074e+06
dsc_top_lp,die_area_um2,7.83364e+06
dsc_top_lp,excepted_endpoints,190
dsc_top_lp,exceptions,16
dsc_top_lp,hold_slack_ns,0.101171
dsc_top_lp,max_delays_ns,8.68
dsc_top_lp,period_ns,8.68
dsc_top_lp,power_mw,53.6003
dsc_top_lp,setup_slack_ns,1.02657
dsc_top_lp,synth_cells,11314
dsc_top_lp,timed_endpoints,8434
dsc_top_lp,wire_length_um,1.19839e+06
dsc_top_spare,bench_event_latency_margin_cycles,3
dsc_top_spare,bench_events_per_cycle,4
dsc_top_spare,bench_pixel_error_mcounts,145
dsc_top_spare,bench_pixel_latency_cycles,38
dsc_top_spare,cell_area_um2,249767
dsc_top_spare,core_area_um2,7.71074e+06
dsc_top_spare,die_area_um2,7.83364e+06
dsc_top_spare,excepted_endpoints,190
dsc_top_spare,exceptions,16
dsc_top_spare,hold_slack_ns,0.095879
dsc_top_spare,max_delays_ns,8.68
dsc_top_spare,period_ns,8.68
dsc_top_spare,power_mw,55.9931
dsc_top_spare,setup_slack_ns,1.09519
dsc_top_spare,synth_cells,11314
dsc_top_spare,timed_endpoints,8536
dsc_top_spare,wire_length_um,1.25892e+06
