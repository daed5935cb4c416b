source flow/scripts/load.tcl
source flow/scripts/backend.tcl

set reports $::env(LAYOUT_REPORTS)
set stage [file tail $::env(LAYOUT_OUTPUT)]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/$stage.first.congestion.rpt -verbose

time_with_tree
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# long spine nets come out slower on their routed layers than placement foretold, so the top repairs once more
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[run_hook hold_options]
source flow/scripts/port_buffers.tcl
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

estimate_parasitics -global_routing
report_wire_length -global_route -summary > $reports/$stage.wires.rpt
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

save_stage
