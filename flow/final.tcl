source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/antennas.tcl

read_db $result_dir/$::env(ROUTED_STAGE).odb
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the database goes out before extraction, which drops the router's patches
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $result_dir/6_final.v

# Extracted parasitics with the kit's rules, the capacitance 12% up at the slow corner and 12% down at the fast one,
# as sign-off takes them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $result_dir/6_final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $result_dir/6_final_fast.spef

# timing on the extracted wires, the port budgets measured again on them
read_spef -corner slow $result_dir/6_final_slow.spef
read_spef -corner fast $result_dir/6_final_fast.spef
read_constraints
set_propagated_clock [all_clocks]
set report $report_dir/6_final.rpt
file delete -force $report $report_dir/6_final_paths.rpt
report_corners $report $report_dir/6_final_paths.rpt
tee -file $report -append -quiet {report_clock_skew -setup -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {check_antennas -report_file $report_dir/6_final_antenna.rpt}

# each gate across a block edge with no diode of its own net within 40 um of where its diode was put
# (flow/antennas.tcl): a diode that legalization moved further, or a gate that a repair after the diode stage added
set unprotected [antenna_unprotected [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : {}}] 40.0]
set handle [open $report_dir/6_final_edge_diodes.rpt w]
foreach item $unprotected {
  puts $handle $item
}
close $handle
set handle [open $report a]
puts $handle "edge_gates_without_diode [llength $unprotected]"
close $handle
tee -file $report -append -quiet {report_design_area}

