include = ["signoff/dingo_cpr.limits.toml", "signoff/dingo_cpr.bumps.toml"]
name = "dingo_cpr_rev2"
design = "designs/dingo_cpr_rev2.json"

# sixteen routed tiles in the layout
patience = 3

related_clocks = [["core_clk", "axi_clk"]]

# the layout stage that the netlist checks read, the final one unless given (-D stage=3_3_repair)
[vars]
stage = "6_final"

[[mode]]
name = "func"
sdc = ["constraints/dingo_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dingo_cpr.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "phase_tile"
lef = "build/phase_tile/phase_tile.lef"
gds = "build/phase_tile/6_final.gds"
lib = { slow = "build/phase_tile/phase_tile_slow.lib", typical = "build/phase_tile/phase_tile_typical.lib", fast = "build/phase_tile/phase_tile_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchroniser in its own clock domain"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2) only, so bit 0 of each is 0 (dingo-cpr interface, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, and address bits [1:0] are ignored (dingo-cpr interface, AXI4-Lite slave)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after the first placement"

# power on the workload at TT below release 1.4's 247.995 mW (make-signoff-5), from its breakdown by class
# (runs/power-breakdown.rst): every SLVT cell of the top on LVT saves 0.789 mW, the 64 spare flops' clock pins cost
# 0.053 mW (0.81 uW each, the mean of the top's sinks) and their leaf buffers about as much, and 0.2 mW is kept for
# placement variation, so 248.0 - 0.79 + 0.1 + 0.2 = 247.5 mW
[[goal]]
figure = "power_mw"
max = 247.5

[files]
synth = "build/dingo_cpr_rev2/1_synth.v"
def = "build/dingo_cpr_rev2/$stage.def"
gds = "build/dingo_cpr_rev2/6_final.gds"
