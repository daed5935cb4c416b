source flow/scripts/load.tcl
source flow/scripts/backend.tcl

time_with_tree
read_spef $::env(LAYOUT_SPEF)

set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $::env(TIMING_MODEL)
