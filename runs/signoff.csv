name,figure,value
glrt_lane,bench_lane_cycles_per_cell,486.2
glrt_lane,cell_area_um2,915387
glrt_lane,core_area_um2,1.21318e+06
glrt_lane,die_area_um2,1.23256e+06
glrt_lane,excepted_endpoints,7379
glrt_lane,exceptions,2
glrt_lane,hold_slack_ns,0.052885
glrt_lane,max_delays_ns,40
glrt_lane,period_ns,7.692
glrt_lane,power_mw,41.0508
glrt_lane,setup_slack_ns,0.440912
glrt_lane,synth_cells,44997
glrt_lane,timed_endpoints,37079
glrt_lane,wire_length_um,2.24697e+06
jarvis_glrt,bench_lane_cycles_per_cell,480.5
jarvis_glrt,cell_area_um2,2.84047e+06
jarvis_glrt,core_area_um2,5.40751e+06
jarvis_glrt,die_area_um2,5.4917e+06
jarvis_glrt,excepted_endpoints,72655
jarvis_glrt,exceptions,13
jarvis_glrt,hold_slack_ns,0.111231
jarvis_glrt,max_delays_ns,47.692
jarvis_glrt,multicycles,3
jarvis_glrt,period_ns,7.692
jarvis_glrt,power_mw,121.566
jarvis_glrt,setup_slack_ns,0.729288
jarvis_glrt,synth_cells,123918
jarvis_glrt,timed_endpoints,115892
jarvis_glrt,wire_length_um,8.23832e+06
jarvis_glrt_l4,bench_lane_cycles_per_cell,486.2
jarvis_glrt_l4,cell_area_um2,942956
jarvis_glrt_l4,core_area_um2,8.05762e+06
jarvis_glrt_l4,die_area_um2,8.16036e+06
jarvis_glrt_l4,excepted_endpoints,28440
jarvis_glrt_l4,exceptions,13
jarvis_glrt_l4,hold_slack_ns,0.028515
jarvis_glrt_l4,max_delays_ns,47.692
jarvis_glrt_l4,multicycles,3
jarvis_glrt_l4,period_ns,7.692
jarvis_glrt_l4,power_mw,211.738
jarvis_glrt_l4,setup_slack_ns,0.745447
jarvis_glrt_l4,synth_cells,35312
jarvis_glrt_l4,timed_endpoints,43867
jarvis_glrt_l4,wire_length_um,3.56249e+06
