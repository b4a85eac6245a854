source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/doors.tcl

read_db $result_dir/4_4_repair.odb
read_slow_corner
read_constraints
set_dont_use $::env(PLACE_DONT_USE)
pad_masters

# repair again on the repaired placement, then legal sites
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup
split_bank_crossings door_pl
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# partition signals stay on Metal2 to Metal5, and the database keeps the limit for the later stages
set_routing_layers -signal Metal2-Metal5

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

# utilization as the plan defines it, cells with scan flops over the core less the macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set handle [open $report a]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $handle "cells [llength [$block getInsts]]"
close $handle

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/4_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  >> $report_dir/4_place_paths.rpt
