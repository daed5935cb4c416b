# cells given other masters, with the workload's activity and the command's power inputs: each instance's power
# before and after. POWER_SWAP is lvt (every SLVT cell to the LVT cell of the same function and size), x1 (every
# scan flop to the smallest one of its flavour) or a DEF whose masters every cell that it lists goes back to.
source flow/power/load.tcl
power_settings {POWER_SDC POWER_ACTIVITY POWER_SWAP}
power_load
power_workload

set scene [sta::cmd_scene]
set instances {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    lappend instances $inst
  }
}
set before {}
foreach inst $instances {
  lappend before [lindex [sta::instance_power $inst $scene] 3]
}

# the masters to go back to, from the components of a DEF
set earlier [dict create]
if {$::env(POWER_SWAP) ni {lvt x1}} {
  set file [open $::env(POWER_SWAP)]
  set inside 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [string match "- *" $line]} {
      dict set earlier [string map {\\ {}} [lindex $line 1]] [lindex $line 2]
    }
  }
  close $file
  if {![dict size $earlier]} {
    error "$::env(POWER_SWAP) lists no components"
  }
}

set swapped {}
set kept 0
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  if {$::env(POWER_SWAP) eq "lvt"} {
    if {![string match *_SL $master]} continue
    set target [regsub {_SL$} $master _L]
  } elseif {$::env(POWER_SWAP) eq "x1"} {
    if {![regexp {^SDFHx[2-9]_} $master]} continue
    set target [regsub {^SDFHx[2-9]_} $master SDFHx1_]
  } else {
    if {![dict exists $earlier $name] || [dict get $earlier $name] eq $master} continue
    set target [dict get $earlier $name]
  }
  set cell [get_lib_cells -quiet */$target]
  if {![llength $cell]} {
    incr kept
    continue
  }
  replace_cell $inst [lindex $cell 0]
  lappend swapped $inst
}

# the swap must keep the workload's activity on every pin it touched
foreach inst $swapped {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      error "[get_full_name $pin] lost its activity in the swap"
    }
  }
}

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tbefore_w\tafter_w"
foreach inst $instances power $before {
  set after [lindex [sta::instance_power $inst $scene] 3]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $power $after] \t]
}
close $table
puts "swap to $::env(POWER_SWAP): [llength $swapped] cells changed, $kept without such a cell in the libraries"
