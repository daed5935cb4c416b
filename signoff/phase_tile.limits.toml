# test-phase tile: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the tile's estimate of 24,000 cells
cells = 48000

[limits]
ir_drop_pct = 0.8    # 3% per rail, shared as 0.8% inside a tile and 2.2% at the top

[timing]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889           # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0             # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at the specification's 58% utilization: the routed cell area of
# 1,988.2 um2 over 0.58, in a core with a 1.08 um margin on every side
[[goal]]
figure = "die_area_um2"
max = 3700
