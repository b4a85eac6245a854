source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/antennas.tcl

read_db $result_dir/5_cts.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
pad_masters

# Global route. Antenna repair reroutes without overflow, so the first route takes more rip-up rounds to clear it.
# Metal5 keeps the 0.15 reduction, because the via stacks from the rails to the TopMetal1 straps put a Metal5 pad
# every 24 um along a row, and a route that counted on those tracks ended in Metal5 shorts.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(TOP_SIGNAL_LAYER) 0.15
global_route -congestion_iterations 100 -congestion_report_file $report_dir/6_1_congestion.rpt -verbose

# Repair on the routes, legalized and rerouted where cells moved. A lane output wire detoured to 3.7 mm in run N6,
# and only the routes show such a net. The port budgets are measured again on the routed tree first.
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental

# diodes at the lanes' and SRAMs' pins, beside the gates that the lanes drive and beside the gates of the top's
# inputs, on the repaired netlist (flow/antennas.tcl)
set diodes [add_block_diodes $::env(LANE_MASTER)]
puts "antenna diodes: $diodes"
set handle [open $report_dir/6_1_antennas.rpt w]
dict for {kind count} $diodes {
  puts $handle "antenna_diodes_$kind $count"
}
close $handle
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion.rpt

# timing on the routes, then antennas
estimate_parasitics -global_routing
set report $report_dir/6_1_global_route.rpt
file delete -force $report $report_dir/6_1_paths.rpt
report_corners $report $report_dir/6_1_paths.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
detailed_placement

# fill before detailed routing, without decap cells, once the diodes are legal under the padding rule
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $result_dir/6_1_global_route.odb
