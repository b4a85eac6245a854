source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

# One pass of the second trunk route (TRUNK_PASS), each in a session of its own for the same reason as the first.
read_db $result_dir/6_2_trunks.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# the previous route's violations: the first trunk route's before the first pass
set previous $report_dir/6_2_trunks_drc.rpt
if {$::env(TRUNK_PASS) > 1} {
  set previous $report_dir/6_2_trunks_again_[expr {$::env(TRUNK_PASS) - 1}]_drc.rpt
}
route_low_trunks $::env(CLOCK_PIN) $previous $report_dir/6_2_trunks_again_$::env(TRUNK_PASS)_drc.rpt \
  $::env(ROUTE_ITERATIONS) [dbu 1.0] 4
write_db $result_dir/6_2_trunks.odb
