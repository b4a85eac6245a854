source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/doors.tcl

read_db $result_dir/4_place.odb

# A first global route for congestion, with the adjustments that eased detailed routing on this kit. The clock
# net is left out, because until the tree is built it is a single net with every sink.
set_routing_layers -signal Metal2-Metal5
lane_routing_adjustments
tee -file $report_dir/4_place_route.rpt \
  "global_route -allow_congestion -verbose -skip_large_fanout_nets 500 -congestion_report_file $report_dir/4_place_congestion.rpt"
