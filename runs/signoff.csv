name,figure,value
lane,bench_cycles,79072
lane,bench_lane_min_mbps,7520
lane,bench_ring_mbps,30082
lane,cell_area_um2,325228
lane,core_area_um2,863165
lane,die_area_um2,879077
lane,excepted_endpoints,3976
lane,exceptions,7
lane,hold_slack_ns,0.000175
lane,max_delays_ns,8.51
lane,period_ns,8.51
lane,power_mw,39.4927
lane,setup_slack_ns,-0.427677
lane,synth_cells,17545
lane,timed_endpoints,12679
lane,wire_length_um,1.40962e+06
