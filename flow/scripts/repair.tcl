source flow/scripts/load.tcl
check_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# port buffers, then limits
buffer_ports -inputs -outputs
repair_design

# setup with ideal clocks, ahead of the tree
estimate_parasitics -placement
repair_timing -setup
# a level may move cells with slack to spare off the fastest threshold
if {$::env(VT_SHARE_TARGET) ne ""} {
  source flow/scripts/vt_recover.tcl
}

detailed_placement
check_placement
check_macros

estimate_parasitics -placement
source flow/scripts/report.tcl

save_stage
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(LAYOUT_OUTPUT).v
