# clock tree
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 45

# repair behind the tree
# flat timing at the top reads hold inside the tile 4 to 6 ps worse than the tile alone
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 6

# routing
export ROUTE_LAYER_ADJUSTMENT = 0.2
export DETAILED_ROUTE_ITERATIONS = 64

# fill
export FILL_CELLS = $(foreach tag,$(vt_tags),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# final database and views
export FINAL_CORNERS = slow typical fast

# GDS
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
