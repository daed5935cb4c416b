# sinks' clock pins: each register's power with the workload's activity, then again with its data pins and outputs
# held still and its clock kept, on the sign-off command's power inputs
source flow/power/load.tcl
power_settings {POWER_SDC POWER_ACTIVITY}
power_load
power_workload

# registers: cells of a Liberty library with a register clock pin, macros aside
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set clocked 0
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port is_register_clock]} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "no register found"
}

set scene [sta::cmd_scene]
set workload {}
foreach inst $registers {
  lappend workload [sta::instance_power $inst $scene]
}

# every activity is read before any is set, since a change makes the next reading propagate again;
# a pin left unannotated would take the tool's default activity, which the command never uses
set still_pins {}
set clock_pins 0
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set activity [get_property $pin activity]
    if {[lindex $activity 2] ne "user"} {
      error "[get_full_name $pin] has no activity from the workload"
    }
    if {[get_property [$pin liberty_port] is_register_clock]} {
      incr clock_pins
    } else {
      lappend still_pins [list $pin [lindex $activity 1]]
    }
  }
}
foreach entry $still_pins {
  lassign $entry pin duty
  sta::set_power_pin_activity $pin 0 $duty
}

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w\tclock_total_w"
foreach inst $registers power $workload {
  set still [sta::instance_power $inst $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power {*}$still] \t]
}
close $table
puts "clock pins: [llength $registers] registers, $clock_pins clock pins kept, [llength $still_pins] pins held still"
