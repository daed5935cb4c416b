# leakage of every instance at the slow corner, on the final layout with the workload's state of each pin
source flow/power/load.tcl
power_settings {POWER_SDC POWER_ACTIVITY}
power_load
power_workload

set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tleakage_w"
set count 0
set total 0.0
foreach inst [sta::network_leaf_instances] {
  # fillers and taps have no Liberty cell, and only supply pins
  if {[$inst liberty_cell] eq "NULL"} {
    foreach pin [get_pins -of_objects $inst] {
      if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
        error "[get_full_name $inst] has no Liberty cell at this corner"
      }
    }
  }
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  set total [expr {$total + $leakage}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $leakage] \t]
  incr count
}
close $table
puts [format "leakage: %d instances, %.6f mW" $count [expr {$total * 1e3}]]
