export DESIGN_NAME = dingo_cpr
export DESIGN_JSON = design.json
export SDC_FILE = constraints/dingo_cpr.flow.sdc

# the tile is a hardened block, read by its abstract, and the SRAMs are the kit's
MACRO_LEVEL = phase_tile
tile_views = build/phase_tile/phase_tile
MACRO_VIEWS = $(tile_views).lef $(tile_views)_slow.lib $(tile_views)_typical.lib $(tile_views)_fast.lib
sram_lib = $(LIB_DIR)/fakeram_256x64.lib
export SYNTH_BLACKBOXES = phase_tile
export SLOW_MACRO_LIB_FILES = $(sram_lib) $(tile_views)_slow.lib
export TYPICAL_MACRO_LIB_FILES = $(sram_lib) $(tile_views)_typical.lib
export FAST_MACRO_LIB_FILES = $(sram_lib) $(tile_views)_fast.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(tile_views).lef
export TILE_MASTER = phase_tile
export SRAM_MASTER = fakeram_256x64

# timing on tables alone, as sign-off reads it: with the crosstalk terms the estimates read hold a median 5.8 ps
# below the sign-off extraction at the fast corner, and with them left out 0.2 ps above (make hold-correlation)
export AIM_CROSSTALK = off

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# floorplan
export FLOORPLAN_TCL = flow/dingo_cpr/floorplan.tcl
export CORE_UTILIZATION = 58
export SCAN_SWAP_AREA = 0.073
export LAYOUT_GROWTH = 15
export CORE_MARGIN = 1.08
export DIE_ASPECT_RATIO = 4
export TILE_CHANNEL = 8
export TILE_CHANNEL_MAX = 12
export TILE_GRID = 0.144
export TILE_HALO_ROWS = 8
export SRAM_STRIP = 4
export SRAM_GAP = 20
export SRAM_WEST_OFFSET = 24
export SRAM_GRID_X = 0.432
export SRAM_GRID_Y = 0.048
export MACRO_PLACE_HALO = 2 2
export MACRO_ORIENTATIONS = *.u_macro:R0
export IO_PLACER_V = M7
export IO_PLACER_H = M4
export PIN_SIDES = eq_*:left dm_*:right *:top
export CENTRED_PINS = clk rst_n
export CENTRED_PIN_SPACING = 1.28
export PDN_TCL = flow/dingo_cpr/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export OR_SEED = 1

# picture, in um a pixel, without the grid
export IMAGE_RESOLUTION = 0.1
export IMAGE_SUPPLY_WIRES = 0

# scan: chain 0 on axi_clk, the other fifteen on clk
export SCAN_CHAINS = 16
export SCAN_CLOCK_CHAINS = axi_clk:1 clk:15
# stitched by clock gate, then by place within a gate, so that a link's two registers share most of their clock path
export SCAN_STITCH_ORDER = gate

# equivalence
export EQUIVALENCE_CLOCKS = clk axi_clk
export EQUIVALENCE_CONSTANTS = scan_en=0
export EQUIVALENCE_REMOVED = scan_out

# abstract: bumps land on M9, and the mesh's M7 and M8 straps that reach the edge are ports as well
export ABSTRACT_SDC = constraints/dingo_cpr.views.sdc
export SUPPLY_PIN_LAYER = M9
export SUPPLY_PORT_LAYERS = M7 M8 M9
