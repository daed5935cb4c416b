export DESIGN_NAME = phase_tile
export DESIGN_JSON = designs/phase_tile.json
export SDC_FILE = constraints/phase_tile.flow.sdc
export SYNTH_BLACKBOXES =

# floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.693
export CORE_MARGIN = 1.08
# resized from the routed cell area of tile-signoff-1 (1,988.2 um2), with the pin edge's 1,338 sites kept
export CORE_SITES = 1338
export ROUTED_CELL_AREA = 1988.2
export SCAN_SWAP_AREA = 0.073
export LAYOUT_GROWTH = 15
export IO_PLACER_V = M5 M3
export IO_PLACER_H = M4
export PIN_SIDES = *:bottom
export CENTRED_PINS = clk
export PDN_TCL = flow/phase_tile/pdn.tcl
export SUPPLY_PIN_LAYER = M6

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.66
export OR_SEED = 1

# scan
export SCAN_CHAINS = 4

# equivalence
export EQUIVALENCE_CLOCKS = clk
export EQUIVALENCE_CONSTANTS = scan_en=0
export EQUIVALENCE_REMOVED = scan_out

# abstract
export ABSTRACT_SDC = constraints/phase_tile.views.sdc
