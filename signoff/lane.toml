include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the top's alignment buffer, which the node's bench around the lane needs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lane_shift.sdc"]

[timing]
max_delay_ns = 4.5               # lane_rst_n, the lane's share of the node's 8.51 ns reset bound

# the node's 3.0 ns and 0.3 ns for its port buffer and the wire to the die edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the channel, split evenly
[[timing.port]]
name = ["drop_*", "insert_*", "header_*", "locked", "realigned", "delay_*", "eq_delay*", "cfg_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# 40% of the period each way, 16 ns in shift as at the node
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk_core", "lane_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "other"
from = ["lane_rst_n"]
modes = ["shift"]
reason = "test_mode hands lane_rst_n straight to every flop, and it stays high while the chains shift"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the top and released through the lane's own reset synchronizer"

# the lane on its own pins, under a configuration master that releases one cycle sooner than the top's
[[extra_bench]]
top = "lane_tb"
files = ["tb/lane_tb.sv"]
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched after global placement"

[[fault]]
name = "rotated_slot_map"
build = "openroad -python -no_splash -exit tests/faults/rotate_slot_map.py"
command = "openroad -python -no_splash -exit scripts/check_floorplan.py"
says = "FAIL orientation"
needs = ["build/lane/4_place.odb"]

# the project's own layout checks, each planted with one bad input
[[fault]]
name = "reserved_track_pin"
build = "openroad -python -no_splash -exit tests/faults/reserved_track_pin.py"
command = "make checks-lane-manufacturability"
says = "shapes on reserved Metal4 tracks"
needs = ["build/lane/6_final.odb"]

[[fault]]
name = "trunk_on_metal2"
build = "openroad -python -no_splash -exit tests/faults/trunk_on_metal2.py"
command = "make checks-lane-manufacturability"
says = "off the trunk layers"
needs = ["build/lane/6_final.odb"]

[[fault]]
name = "unclocked_flop"
build = "python3 tests/faults/unclocked_flop.py"
command = "make checks-lane-clock-insertion"
says = "without a propagated clock"
needs = ["build/lane/6_final.v", "build/lane/6_final_slow.spef"]

[[fault]]
name = "antenna_plate"
build = "/opt/eda/bin/python3 tests/faults/antenna_plate.py"
command = "make checks-lane-antennas"
says = "antenna lane: FAIL"
needs = ["build/lane/6_final.gds"]

# the top's configuration bus is 32 bits wide, and no lane register is wider than 16
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the lane's registers take at most the low 16 bits of the 32-bit configuration bus, the rest read as zero"

[[fault]]
name = "cleared_macro_input"
build = "python3 tests/faults/cleared_macro_input.py rtl/delay_line.sv rtl/delay_line.sv"
command = "make checks-lane-macro-inputs"
says = "macro inputs: FAIL"
