include = "signoff/phase_tile.limits.toml"
design = "designs/phase_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/phase_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phase_tile.shift.sdc"]

# boundary split: the spine takes 55% of the period and 10% is kept for skew between the levels
[[timing.port]]
name = ["bc_*", "tile_index"]
modes = ["func"]
input_pct = [0, 65]

[[timing.port]]
name = ["tr_*"]
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 45]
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

# the top's SRAM, simulated by the top's bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after the first placement"

[files]
synth = "build/phase_tile/1_synth.v"
def = "build/phase_tile/6_final.def"
gds = "build/phase_tile/6_final.gds"
