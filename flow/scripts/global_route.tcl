source flow/scripts/load.tcl
source flow/scripts/backend.tcl

set reports $::env(LAYOUT_REPORTS)
set stage [file tail $::env(LAYOUT_OUTPUT)]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/$stage.congestion.rpt -verbose

estimate_parasitics -global_routing
time_with_tree
estimate_parasitics -global_routing

report_wire_length -global_route -summary > $reports/$stage.wires.rpt
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

save_stage
