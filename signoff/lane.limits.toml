# lane partition, placed four times in the node
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                    # twice the estimate of 17,000

[limits]
ir_drop_pct = 2.0                # 2.0 of the 3% per rail; the top grid takes 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline fixed at RTL freeze: 1,020.0 x 861.84 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 879100
