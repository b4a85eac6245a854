# Nets that the first route left with a wire that does not reach every pin: the extraction leaves their drivers
# without parasitics, or with partial ones (run E11: one spare tie net). They are listed for the repair stage, which
# routes them again. The database is not written, since the extraction changes its wires.
source $::env(FLOW_DIR)/common.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
read_slow_corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $report_dir/[file rootname [file tail $::env(ECO_OUTPUT)]]_check.spef
write_spef $spef
read_spef $spef
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}
set open_nets [dict create]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin in {"" NULL}} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net ne "NULL" && [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 1} {
    dict set open_nets [$db_net getName] 1
  }
}
set handle [open $::env(ECO_OPEN_NETS) w]
foreach name [lsort [dict keys $open_nets]] {
  puts $handle $name
}
close $handle
puts "nets left open: [dict size $open_nets] [lsort [dict keys $open_nets]]"
