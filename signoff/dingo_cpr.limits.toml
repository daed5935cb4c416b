# dingo-cpr top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the top's own estimate of 19,000 cells, tiles excluded
cells = 38000

[limits]
ir_drop_pct = 2.2    # 3% per rail, shared as 2.2% at the top and 0.8% inside a tile

[timing]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889           # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.7778           # 562.5 MHz, divided from the core clock's source
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0             # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.400]      # equalizer, 45% of the core period

[[timing.port]]
name = ["dm_*"]
modes = ["func"]
output_ns = [0.0, 0.578]     # demapper, 65% of the core period

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.889]      # half the AXI period
output_ns = [0.0, 0.889]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 45]          # test and other ports in functional mode
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0   # counted for each SRAM

[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0
