# worst setup slack at the slow corner through each cell's outputs, on the tables alone, with the sign-off command's
# extraction and the mode's constraints as it reads them (POWER_SDC_VARS), clocks propagated, on-chip variation
source flow/power/load.tcl
power_settings {POWER_MODE_SDC POWER_SDC_VARS}
power_load
if {![file readable $::env(POWER_MODE_SDC)]} {
  error "$::env(POWER_MODE_SDC) is missing"
}

foreach {name value} $::env(POWER_SDC_VARS) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source $::env(POWER_MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ns -capacitance pF -resistance kOhm

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tslack_ps"
set count 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set slack ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack eq ""} continue
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    [format %.2f [expr {$slack * 1e3}]]] \t]
  incr count
}
close $table
puts [format "slack: %d cells, worst setup %.2f ps" $count [expr {$worst * 1e3}]]
