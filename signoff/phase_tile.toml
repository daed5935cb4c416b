include = "signoff/phase_tile.limits.toml"
design = "designs/phase_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/phase_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phase_tile.shift.sdc"]

# boundary split: the spine takes 55% of the period and 10% is kept for skew between the levels
# hold budget: the broadcast reaches the tile at least 25 ps (2.8125% of the period) after its reference clock;
# flat timing of make-signoff-3 measures the least delivery as 37.6 ps at the fast corner and 71.2 ps at the slow one
[[timing.port]]
name = ["bc_*", "tile_index"]
modes = ["func"]
input_pct = [2.8125, 65]

[[timing.port]]
name = ["tr_*"]
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 65]

# the same hold budget of 25 ps in shift mode (0.25% of its period), where the least delivery is the same
[[timing.port]]
name = ["bc_*", "tile_index"]
modes = ["shift"]
input_pct = [0.25, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after the first placement"

[power]
workload = "test=workload"

[files]
synth = "build/phase_tile/1_synth.v"
def = "build/phase_tile/6_final.def"
gds = "build/phase_tile/6_final.gds"

# with 16 tiles every test phase is a multiple of 64, so the two low bits of
# each broadcast phase never carry into the table index (the sum's upper ten
# bits); with 12 or 14 tiles they do, and the port keeps them
[[allow]]
what = "unread_input"
names = ["bc_phase[0]", "bc_phase[1]", "bc_phase[12]", "bc_phase[13]", "bc_phase[24]", "bc_phase[25]", "bc_phase[36]", "bc_phase[37]", "bc_phase[48]", "bc_phase[49]", "bc_phase[60]", "bc_phase[61]", "bc_phase[72]", "bc_phase[73]", "bc_phase[84]", "bc_phase[85]"]
reason = "with NUM_TILES = 16 the test phases are multiples of 64, so bits 0 and 1 of each 12-bit broadcast phase cannot reach the table index"
