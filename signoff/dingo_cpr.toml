include = "signoff/dingo_cpr.limits.toml"
design = "design.json"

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

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift mode the first synchroniser stage loads the scan chain, and the resets are not used"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after the first placement"

[files]
synth = "build/dingo_cpr/1_synth.v"
def = "build/dingo_cpr/6_final.def"
gds = "build/dingo_cpr/6_final.gds"
