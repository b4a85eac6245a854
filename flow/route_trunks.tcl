source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

# The trunk route runs in a session of its own, because the detailed router keeps the design that it first read, with
# the blockages below Metal4, for a later run in the same session (run L32: the full route stalled in its first
# iteration).
read_db $result_dir/6_1_global_route.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
route_trunks_first $::env(CLOCK_PIN) $report_dir/6_2_trunks_drc.rpt $::env(ROUTE_ITERATIONS) [dbu 1.0]

write_db $result_dir/6_2_trunks.odb
