source $::env(FLOW_DIR)/common.tcl

read_db $result_dir/6_2_trunks.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

detailed_route \
  -output_drc $report_dir/6_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

write_db $result_dir/6_2_detail_route.odb
