source $::env(FLOW_DIR)/common.tcl

# Extraction rewrites the routes in a form that the detailed router cannot read back (DRT-1010), so the repair stage
# takes the parasitics from this session and the routes from the database as the router wrote them.
read_db $result_dir/6_2_detail_route.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# every corner on the same wires, as sign-off times them
foreach corner {slow fast} {
  write_spef $result_dir/6_3_eco_$corner.spef
}
