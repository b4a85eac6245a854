source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

read_db $result_dir/6_1_global_route.odb
route_trunks_first $::env(CLOCK_PIN) $report_dir/6_2_trunks_drc.rpt $::env(ROUTE_ITERATIONS) [dbu 1.0]

# Detailed route on the layers stored with the database. The router reaches Metal1 for pin access on its own.
detailed_route \
  -output_drc $report_dir/6_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

write_db $result_dir/6_2_detail_route.odb
