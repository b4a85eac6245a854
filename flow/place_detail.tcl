source $::env(FLOW_DIR)/common.tcl

read_db $result_dir/$::env(PLACED_STAGE).odb
read_slow_corner
read_constraints
set_dont_use $::env(PLACE_DONT_USE)
pad_masters

# reset distribution, before the resizer can chain it, where no repair stage has built it yet
if {$::env(DETAIL_RESET_TREE)} {
  source $::env(FLOW_DIR)/reset_tree.tcl
  build_reset_tree 8 sg13g2_buf_4 sg13g2_buf_8
}

# Electrical and setup repair on placement parasitics. A cloned clock gate leaves its clock pin unconnected, so the
# top turns gate cloning off.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set gate_cloning [expr {$::env(GATE_CLONING) ? {} : {-skip_gate_cloning}}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$gate_cloning

# the repair's new nets over the delay-line banks go through the corridor
if {[info exists ::env(BANK_MASTER)]} {
  source $::env(FLOW_DIR)/doors.tcl
  split_bank_crossings door_pl
}

# legal sites
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# partition signals stay on Metal2 up to TOP_SIGNAL_LAYER, and the database keeps the limit for the later stages
if {[info exists ::env(TOP_SIGNAL_LAYER)]} {
  set_routing_layers -signal Metal2-$::env(TOP_SIGNAL_LAYER)
}

write_db $result_dir/4_place.odb
write_def $result_dir/4_place.def

# reports at the slow corner
estimate_parasitics -placement
set report $report_dir/4_place.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_wns -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# utilization as the plan defines it, cells with scan flops over the core less the macros, and density of the rows
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr standard_cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set handle [open $report a]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $handle [format "row_density_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $handle "cells [llength [$block getInsts]]"
puts $handle "standard_cells $standard_cells"
close $handle

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/4_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  >> $report_dir/4_place_paths.rpt
