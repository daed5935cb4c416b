# clock tree
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 45

# repair behind the tree
# The hold margin covers the most optimistic 1% of the placement estimate against the sign-off extraction under 20 ps
# (make hold-correlation, crosstalk terms out) on two layouts: make-signoff-3's tile, +1.7 ps at the fast corner and
# 0.0 at the slow one, and tile-route-2, +2.2 and +3.5 ps, where the widest gaps lie at the input registers behind the
# broadcast budget. With the terms in, the estimate reads a median 3.9 ps low and pads paths that sign-off meets (92
# buffers at 0 ps against 52 at 2 ps without them, in the replay with the broadcast budget). Ends that meet the margin
# get no padding: with it, 108 of 109 ends that met 6 ps at both corners were padded.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 3.5
export HOLD_PADDING = off

# routing
export ROUTE_LAYER_ADJUSTMENT = 0.2
export DETAILED_ROUTE_ITERATIONS = 64

# hold misses left by detailed routing are mended on the routed layout's extraction, whose most optimistic endpoint
# under 20 ps reads 1.0 ps above sign-off's on make-signoff-3's tile and 1.4 (fast) and 1.6 ps (slow) on tile-route-2
ROUTE_ECO_TCL = flow/scripts/route_eco.tcl
export ROUTE_HOLD_SLACK_MARGIN = 2

# fill
export FILL_CELLS = $(foreach tag,$(vt_tags),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# final database and views
export FINAL_CORNERS = slow typical fast

# GDS
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
