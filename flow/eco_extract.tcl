source $::env(FLOW_DIR)/common.tcl

# Extraction rewrites the routes in a form that the detailed router cannot read back (DRT-1010), so the repair stage
# takes the parasitics from this session and the routes from the database as the router wrote them.
read_db $result_dir/$::env(ECO_INPUT).odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Sign-off times the slow corner on the extracted capacitance 12% up and the fast corner 12% down, with the resistance
# as extracted, and so does the flow.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $result_dir/$::env(ECO_OUTPUT)_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $result_dir/$::env(ECO_OUTPUT)_fast.spef
