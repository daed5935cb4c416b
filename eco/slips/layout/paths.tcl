source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source eco/slips/layout/eco.tcl

# the routed ECO on its final extraction, one corner a session
time_with_tree
read_spef $::env(LAYOUT_SPEF)

# endpoints whose data cone is new: the new registers and the registers whose next state changed
set ends {}
foreach register [eco_new_registers] {
  lappend ends [get_pins [[lindex $register 0] getName]/D]
}
foreach line [eco_list changed_registers.txt] {
  lappend ends [get_pins [lindex $line 0]/D]
}
set starts {}
foreach register [eco_new_registers] {
  lappend starts [get_pins [[lindex $register 0] getName]/CLK]
}

set corner $::env(CORNERS)
set kind [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(ECO_PATH_REPORT) w]
puts $report "corner $corner, paths into the new cones and out of the new registers, $kind delay"
close $report
report_checks -path_delay $kind -to $ends -group_path_count 3 -format end >> $::env(ECO_PATH_REPORT)
report_checks -path_delay $kind -from $starts -group_path_count 3 -format end >> $::env(ECO_PATH_REPORT)
report_checks -path_delay $kind -to $ends -fields {fanout cap slew} -digits 1 >> $::env(ECO_PATH_REPORT)
