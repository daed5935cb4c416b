source flow/scripts/load.tcl

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
