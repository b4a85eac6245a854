# node top level, with four lane partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                    # twice the estimate of 14,000 for the top's own logic

[limits]
ir_drop_pct = 1.0                # 1.0 of the 3% per rail; each lane takes 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.51              # crossings between clk_reg and clk_core, and the asynchronous resets

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# ring PCS abuts the north edge
[[timing.port]]
name = "ring*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# DFE sits across a channel on the south edge
[[timing.port]]
name = "carrier*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 30

# register port on its own 20 ns clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_ring_mbps"       # all four lanes at one word per cycle
min = 30000

[[goal]]
figure = "bench_lane_min_mbps"   # slowest lane at one word per cycle
min = 7520

# outline fixed at RTL freeze: 4,360.8 x 1,455.3 um, 3:1 with the four lanes in a row along the north edge
[[goal]]
figure = "die_area_um2"
max = 6346300
