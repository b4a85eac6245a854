include = "signoff/node.limits.toml"
design = "design.json"

# the kit's extra rules are left out, as at a release of over 10,000 cells: on this top their first deck
# ran over five hours and was killed for want of memory (run N6, in the record of the second sign-off pass)
[decks]
extra_rules = false

[files]
synth = "build/node/1_synth.v"
odb = "build/node/6_final.odb"
gds = "build/node/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typ.lib", fast = "build/lane/lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/node_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/node_shift.sdc"]

# the functional budgets stay in force while the chains shift
[[timing.port]]
name = "ring*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "carrier*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "frame_sync"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# a quarter of the chain's period each way, 10 ns in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode hands both reset pins straight to every flop, and they stay high while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous pins, each released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "the request level enters clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core_write", "core_addr", "core_wdata"]
reason = "held on clk_reg from the accepted request until its acknowledge, captured in clk_core after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["core_ack"]
reason = "the acknowledge level returns to clk_reg through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
reason = "held in clk_core while the acknowledge is high, captured on clk_reg after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched after global placement"

# the project's own layout checks, each planted with one bad input
[[fault]]
name = "tm2_close_line"
build = "/opt/eda/bin/python3 tests/faults/tm2_close_line.py"
command = "make checks-node-tm2-spacing"
says = "TopMetal2 spacing node: FAIL"
needs = ["build/node/6_final.gds"]

[[fault]]
name = "unannotated_net"
build = "python3 tests/faults/unannotated_net.py"
command = "make checks-flat-func-slow"
says = "loaded nets without parasitics"
needs = ["build/node/6_final.v", "build/lane/6_final.v", "build/node/6_final_slow.spef", "build/lane/6_final_slow.spef"]

[[fault]]
name = "unreset_lock"
build = "python3 tests/faults/unreset_lock.py rtl/frame_tracker.sv"
command = "make four-state"
says = "four-state: FAIL"

[[fault]]
name = "cut_scan_chain"
build = "openroad -python -no_splash -exit tests/faults/cut_scan_chain.py build/node/6_final.odb build/node/6_final.odb"
command = "make scan-shift-node"
says = "chain breaks"
needs = ["build/node/6_final.odb", "build/lane/6_final.odb"]

[[fault]]
name = "cleared_macro_input"
build = "python3 tests/faults/cleared_macro_input.py rtl/align_buffer.sv rtl/align_buffer.sv"
command = "make checks-node-macro-inputs"
says = "macro inputs: FAIL"
