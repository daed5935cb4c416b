source flow/scripts/load.tcl

source $::env(PDN_TCL)

# every part of each supply net joined
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "supply net $net is not joined"
  }
}

save_stage
