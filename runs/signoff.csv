name,figure,value
lane,bench_cycles,79072
lane,bench_lane_min_mbps,7520
lane,bench_ring_mbps,30082
lane,cell_area_um2,330593
lane,core_area_um2,863165
lane,die_area_um2,879077
lane,excepted_endpoints,3644
lane,exceptions,7
lane,hold_slack_ns,0.059434
lane,max_delays_ns,4.5
lane,period_ns,8.51
lane,power_mw,39.4268
lane,setup_slack_ns,0.055229
lane,synth_cells,17565
lane,timed_endpoints,12347
lane,wire_length_um,1.3822e+06
lane_eco,bench_cycles,79072
lane_eco,bench_lane_min_mbps,7520
lane_eco,bench_ring_mbps,30082
lane_eco,cell_area_um2,335776
lane_eco,core_area_um2,863165
lane_eco,die_area_um2,879077
lane_eco,excepted_endpoints,3976
lane_eco,exceptions,7
lane_eco,hold_slack_ns,0.057016
lane_eco,max_delays_ns,4.5
lane_eco,period_ns,8.51
lane_eco,power_mw,39.5768
lane_eco,setup_slack_ns,0.058447
lane_eco,synth_cells,17579
lane_eco,timed_endpoints,12679
lane_eco,wire_length_um,1.40049e+06
node,bench_cycles,79072
node,bench_lane_min_mbps,7520
node,bench_ring_mbps,30082
node,cell_area_um2,798028
node,core_area_um2,6.29941e+06
node,die_area_um2,6.34627e+06
node,excepted_endpoints,11942
node,exceptions,11
node,hold_slack_ns,0.010994
node,max_delays_ns,8.51
node,period_ns,8.51
node,power_mw,191.415
node,setup_slack_ns,0.210027
node,synth_cells,38073
node,timed_endpoints,37787
node,wire_length_um,4.42921e+06
node_eco,bench_cycles,79072
node_eco,bench_lane_min_mbps,7520
node_eco,bench_ring_mbps,30082
node_eco,cell_area_um2,838608
node_eco,core_area_um2,6.29941e+06
node_eco,die_area_um2,6.34627e+06
node_eco,excepted_endpoints,12166
node_eco,exceptions,11
node_eco,hold_slack_ns,0.042289
node_eco,max_delays_ns,8.51
node_eco,period_ns,8.51
node_eco,power_mw,191.558
node_eco,setup_slack_ns,0.117811
node_eco,synth_cells,37589
node_eco,timed_endpoints,37933
node_eco,wire_length_um,4.49626e+06
