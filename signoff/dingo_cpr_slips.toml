include = ["signoff/dingo_cpr.limits.toml", "signoff/dingo_cpr.bumps.toml", "signoff/dingo_cpr_slips.frozen.toml"]
name = "dingo_cpr_slips"
design = "designs/dingo_cpr_slips.json"

# sixteen routed tiles in the layout
patience = 3

related_clocks = [["core_clk", "axi_clk"]]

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

# the ECO's own targets, set from the functional patch's estimate before the layout ran
# cells added: the patch's 1,150 cells, 10% more for the repair's sizes and splits of new nets (115), and 100 hold and
# setup buffers on the paths that the new cones load
[[goal]]
figure = "cells_added"
max = 1365

# nets rerouted: the nets whose pins change, 1,001 start nets touched by the patch, 1,174 new nets, at most 42 clock
# leaves and 84 scan links (2,301), and half as many again for the neighbours that the router moves, nets torn up
# again after a pin-access stop and antenna rounds
[[goal]]
figure = "nets_rerouted"
max = 3450

# no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# the patch's list of start cells removed; the check counts no filler, here or under placement (a trial with fillers
# taken out of the start's DEF read 0 removed), so the 4,334 fillers taken out add nothing
[[goal]]
figure = "cells_removed"
max = 376

# no start cell is resized or takes another threshold: the routed repair leaves every start instance untouched
[[goal]]
figure = "cells_resized"
max = 0

[files]
synth = "build/dingo_cpr_slips/1_synth.v"
def = "build/dingo_cpr_slips/6_final.def"
gds = "build/dingo_cpr_slips/6_final.gds"
