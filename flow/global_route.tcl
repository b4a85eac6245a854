source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/doors.tcl
source $::env(FLOW_DIR)/antennas.tcl

read_db $result_dir/5_cts.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
pad_masters

# global route, with the adjustments that eased detailed routing on this kit
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
lane_routing_adjustments

# A first full pass goes on with overflow, which the run record then lists. The default 50 rounds left over 100
# nets across the banks on layers that the SRAMs block, 150 rounds about half as many (run L25).
global_route -congestion_iterations 150 -congestion_report_file $report_dir/6_1_congestion.rpt -allow_congestion \
  -verbose

# repair on the routes, each round legalized and rerouted where it moved cells
estimate_parasitics -global_routing

# the port budgets measured again on the routed tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_congestion.rpt

# The repair's buffers and moves leave nets with pins on both sides of a bank; they get repeaters in the corridor.
split_bank_crossings door_gr

# diodes at the SRAMs' pins and beside the gates of the lane's inputs, on the repaired netlist (flow/antennas.tcl)
set diodes [add_block_diodes {}]
puts "antenna diodes: $diodes"
set handle [open $report_dir/6_1_antennas.rpt w]
dict for {kind count} $diodes {
  puts $handle "antenna_diodes_$kind $count"
}
close $handle
global_connect
detailed_placement
check_placement -verbose

# The incremental routes after repair take back much of what the rounds above gained over the banks (run L26), so
# the guides come from one more full route.
global_route -congestion_iterations 150 -congestion_report_file $report_dir/6_1_congestion.rpt -allow_congestion \
  -verbose

# timing on the routes
estimate_parasitics -global_routing
set report $report_dir/6_1_global_route.rpt
file delete -force $report $report_dir/6_1_paths.rpt
report_corners $report $report_dir/6_1_paths.rpt

write_db $result_dir/6_1_global_route.odb
