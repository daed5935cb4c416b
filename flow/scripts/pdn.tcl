source flow/scripts/load.tcl

source $::env(PDN_TCL)

save_stage
