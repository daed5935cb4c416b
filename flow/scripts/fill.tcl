source flow/scripts/load.tcl
source flow/scripts/backend.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage
