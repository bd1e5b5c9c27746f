name,figure,value
jarvis_glrt,bench_lane_cycles_per_cell,481.9
jarvis_glrt,cell_area_um2,2.68025e+06
jarvis_glrt,core_area_um2,5.40751e+06
jarvis_glrt,die_area_um2,5.4917e+06
jarvis_glrt,excepted_endpoints,5678
jarvis_glrt,exceptions,10
jarvis_glrt,hold_slack_ns,0.055394
jarvis_glrt,max_delays_ns,7.692
jarvis_glrt,multicycles,3
jarvis_glrt,period_ns,7.692
jarvis_glrt,power_mw,105.518
jarvis_glrt,setup_slack_ns,0.347191
jarvis_glrt,synth_cells,125021
jarvis_glrt,timed_endpoints,92705
jarvis_glrt,wire_length_um,8.26324e+06
