source $::env(FLOW_DIR)/common.tcl

read_db $result_dir/6_2_trunks.odb

# Detailed route on the layers stored with the database. The router reaches Metal1 for pin access on its own.
detailed_route \
  -output_drc $report_dir/6_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

write_db $result_dir/6_2_detail_route.odb
