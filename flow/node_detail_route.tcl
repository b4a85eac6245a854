source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

read_db $result_dir/6_1_global_route.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
route_trunks_first $::env(CLOCK_PIN) $report_dir/6_2_trunks_drc.rpt $::env(ROUTE_ITERATIONS) [dbu 1.0]

detailed_route \
  -output_drc $report_dir/6_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

write_db $result_dir/6_2_detail_route.odb
