# release 1.3's clock tree, routing and final stages
include flow/dingo_cpr/backend.mk

# global routing writes its endpoint slacks too
GLOBAL_ROUTE_TCL = flow/dingo_cpr_rev2/global_route.tcl
export GLOBAL_ROUTE_BASE = flow/dingo_cpr/global_route.tcl
export ESTIMATE_LIMIT = 150
$(STAMPS)/5_1_grt: private LAYOUT_SCRIPTS += $(GLOBAL_ROUTE_BASE)

# setup is repaired after the tree and at global routing on the tables, with a margin over what the estimates lose by
# the routed extraction: top-route-5's worst path lost 20.6 ps between global routing and the end, top-route-4's 3.6
export SETUP_SLACK_MARGIN = 25

# the last repair: cells with setup to spare leave SLVT on the routed layout's own extraction, down to a worst slack of
# 0, since that extraction reads more load than the sign-off's (make setup-correlation) and no credit is taken for it
ROUTED_RECOVER_TCL = flow/scripts/vt_routed.tcl
export VT_ROUTED_MARGIN = 0
