# netlist with the physical cells, and the constraints of one mode as the timer holds them with the tree built
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/backend.tcl

write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
