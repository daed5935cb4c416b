source flow/scripts/load.tcl
source flow/scripts/backend.tcl

set reports $::env(LAYOUT_REPORTS)
set stage [file tail $::env(LAYOUT_OUTPUT)]

# hold that detailed routing moved below the margin is mended on the extraction, and the touched nets routed again
time_with_tree
extract_parasitics -ext_model_file $::env(RCX_RULES)
run_hook routed_repair

check_antennas -report_file $reports/$stage.antenna.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_OUTPUT).spef
read_spef $::env(LAYOUT_OUTPUT).spef
report_wire_length -detailed_route -summary > $reports/$stage.wires.rpt
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

save_stage
