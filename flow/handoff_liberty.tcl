read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# The SDC's input drivers are left out, because write_timing_model counts the clock port's driving cell into every
# setup and hold arc, and the chip drives these pins with its own cells.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_LIBERTY)
