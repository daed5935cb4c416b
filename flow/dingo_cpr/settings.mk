export DESIGN_NAME = dingo_cpr
export DESIGN_JSON = design.json
export SDC_FILE = constraints/dingo_cpr.flow.sdc

# the tile is a hardened block, and the SRAMs are the kit's
export SYNTH_BLACKBOXES = phase_tile
export MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x64.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# floorplan
export IO_PLACER_V = M5
export IO_PLACER_H = M4
export PIN_SIDES = eq_*:left dm_*:right *:top
export MACRO_PLACE_HALO = 2 2

# scan
export SCAN_CHAINS = 16

# equivalence
export EQUIVALENCE_CLOCKS = clk axi_clk
export EQUIVALENCE_CONSTANTS = scan_en=0
export EQUIVALENCE_REMOVED = scan_out
