name,figure,value
jarvis_glrt,bench_lane_cycles_per_cell,479.5
jarvis_glrt,cell_area_um2,2.70659e+06
jarvis_glrt,core_area_um2,5.40751e+06
jarvis_glrt,die_area_um2,5.4917e+06
jarvis_glrt,excepted_endpoints,72115
jarvis_glrt,exceptions,11
jarvis_glrt,hold_slack_ns,0.030559
jarvis_glrt,max_delays_ns,47.692
jarvis_glrt,multicycles,3
jarvis_glrt,period_ns,7.692
jarvis_glrt,power_mw,120.148
jarvis_glrt,setup_slack_ns,0.735517
jarvis_glrt,synth_cells,124533
jarvis_glrt,timed_endpoints,114580
jarvis_glrt,wire_length_um,8.15297e+06
