source flow/scripts/load.tcl
source flow/scripts/backend.tcl

set reports $::env(LAYOUT_REPORTS)
set stage [file tail $::env(LAYOUT_OUTPUT)]

time_with_tree
estimate_parasitics -global_routing

# M1 is reached only for pin access
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $reports/$stage.drc.rpt -verbose 1

# the kit has no antenna rules, so this is expected to find nothing
check_antennas -report_file $reports/$stage.antenna.rpt

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_OUTPUT).spef
read_spef $::env(LAYOUT_OUTPUT).spef
report_wire_length -detailed_route -summary > $reports/$stage.wires.rpt
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

save_stage
