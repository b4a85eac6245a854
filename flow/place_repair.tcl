source $::env(FLOW_DIR)/common.tcl

read_db $result_dir/4_3_corridor.odb
read_slow_corner
read_constraints
set_dont_use $::env(PLACE_DONT_USE)
pad_masters

# port buffers, electrical repair and setup repair on placement parasitics. The routed wires came out up to twice
# as long as the placement's estimate, and pins met 3.5 ns of slew against the limit of 2.51 ns (run L28), so the
# electrical repair keeps a margin.
buffer_ports

# reset distribution, before the resizer can chain it
source $::env(FLOW_DIR)/reset_tree.tcl
build_reset_tree 8 sg13g2_buf_4 sg13g2_buf_8

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -verbose

write_db $result_dir/4_4_repair.odb
