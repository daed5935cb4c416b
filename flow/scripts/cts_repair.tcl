source flow/scripts/load.tcl
source flow/scripts/backend.tcl

estimate_parasitics -placement
time_with_tree
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# a level may move cells with slack to spare off the fastest threshold
if {$::env(VT_SHARE_TARGET) ne ""} {
  source flow/scripts/vt_recover.tcl
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[run_hook hold_options]
source flow/scripts/port_buffers.tcl

detailed_placement
check_placement

estimate_parasitics -placement
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

save_stage
