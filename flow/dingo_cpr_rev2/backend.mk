# release 1.3's clock tree, routing and final stages
include flow/dingo_cpr/backend.mk

# global routing writes its endpoint slacks too
GLOBAL_ROUTE_TCL = flow/dingo_cpr_rev2/global_route.tcl
export GLOBAL_ROUTE_BASE = flow/dingo_cpr/global_route.tcl
export ESTIMATE_LIMIT = 150
$(STAMPS)/5_1_grt: private LAYOUT_SCRIPTS += $(GLOBAL_ROUTE_BASE)

# setup is repaired after the tree and at global routing on the tables, with a margin over what global routing's
# estimate loses by the routed layout's own extraction: the most optimistic endpoint under 100 ps read 8.5 ps above
# its routed slack on the trial without spares, 2.0 ps on rev2-1 and 7.9 ps on the trial at this margin (make
# setup-estimates), so 10 ps leaves the routed layout at 0 or more on the flow's extraction, which reads more load
# than the sign-off's, and no credit is taken for that
export SETUP_SLACK_MARGIN = 10

# the routed hold repair and the threshold recovery keep 5 ps of setup on the flow's extraction, for what flat timing
# of both levels reads below the top alone: 3.4 ps on rev2-1, whose recovery went to 0.1 ps on the top alone and
# gave -3.3 ps flat on a path inside the top (u_freq_estimator.u_first.u_lag.product_i[19])
export ROUTE_SETUP_SLACK_MARGIN = 5
ROUTED_RECOVER_TCL = flow/scripts/vt_routed.tcl
export VT_ROUTED_MARGIN = 5

# hold margins over the most optimistic 1% of each estimate against the sign-off extraction under 20 ps at the fast
# corner, read again with the fitted terms off on rev2-2 (make hold-correlation): +5.2 ps after the tree (placement
# estimate), +7.0 ps at global routing and +6.6 ps on the routed extraction, so the last two rise from 5.5 and 5 ps
export GRT_HOLD_SLACK_MARGIN = 7
export ROUTE_HOLD_SLACK_MARGIN = 7
