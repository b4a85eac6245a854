source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

read_db $result_dir/6_2_trunks.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The trunk nets that the trunk routes left clean are held as special nets, so that the router routes around them and
# never takes them down: it took two fixed north-band trunk nets of the lane down to Metal3 (run L34), and eight
# trunk segments at the top (run N13).
set fixed {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWireType] eq "FIXED"} {
    lappend fixed $net
  }
}
set frozen [freeze_trunks $fixed]

# Detailed route on the layers stored with the database. The router reaches Metal1 for pin access on its own.
detailed_route \
  -output_drc $report_dir/6_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
thaw_trunks $frozen

write_db $result_dir/6_2_detail_route.odb
