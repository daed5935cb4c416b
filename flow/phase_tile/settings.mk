export DESIGN_NAME = phase_tile
export DESIGN_JSON = designs/phase_tile.json
export SDC_FILE = constraints/phase_tile.flow.sdc
export SYNTH_BLACKBOXES =

# floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.693
export CORE_MARGIN = 1.08
# resized from the routed cell and tap area of tile-route-1 (172 rows), with the pin edge's 1,338 sites kept
export CORE_SITES = 1338
export ROUTED_CELL_AREA = 1927.2
export ROUTED_TAP_AREA = 15.1
export ROUTED_ROWS = 172
export SCAN_SWAP_AREA = 0.073
export LAYOUT_GROWTH = 15
export IO_PLACER_V = M5 M3
export IO_PLACER_H = M4
export PIN_SIDES = *:bottom
export CENTRED_PINS = clk
# the pin edge of release 1.2's tile, which the top's floorplan and routing were built on; the scan stitch still moves
# the scan ports to the ends of their chains
export PIN_EDGE = flow/phase_tile/pin_edge.txt
export PDN_TCL = flow/phase_tile/pdn.tcl
export SUPPLY_PIN_LAYER = M6

# timing on tables alone, as sign-off reads it: the crosstalk terms move the tile's hold estimates about 4 ps
# below the sign-off extraction (make hold-correlation)
export AIM_CROSSTALK = off

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.66
export OR_SEED = 1

# repair: on release 1.2's pin edge and 172 rows, timing-driven placement and repair left 31.6% of the cell area in
# SLVT (limit 28%) with 51 ps of setup slack at sign-off, so both repairs move the cells with most slack to LVT until
# SLVT holds 24% or the worst setup slack would fall under 10 ps
export VT_SHARE_TARGET = 24
export VT_RECOVER_MARGIN = 10

# scan, stitched by clock branch (each stage's gate and the ungated branch), then by place within a branch
export SCAN_CHAINS = 4
export SCAN_STITCH_ORDER = gate

# equivalence
export EQUIVALENCE_CLOCKS = clk
export EQUIVALENCE_CONSTANTS = scan_en=0
export EQUIVALENCE_REMOVED = scan_out

# abstract
export ABSTRACT_SDC = constraints/phase_tile.views.sdc
