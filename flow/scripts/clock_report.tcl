set reports $::env(LAYOUT_REPORTS)
set stage [file tail $::env(LAYOUT_OUTPUT)]
set clock_report $reports/$stage.clock.rpt

# the clock gates' own pins count as sinks in the skew reports
file delete $clock_report
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $clock_report
}

# mean arrival at the registers, which the top takes for the tile's insertion delay
set lines {}
foreach clock [all_clocks] {
  foreach corner $::env(CORNERS) {
    lappend lines [format "mean arrival of %s, %s: %.1f ps" [get_name $clock] $corner [mean_clock_arrival $clock $corner]]
  }
}
set file [open $clock_report a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# clock slew at the registers, worst over the corners loaded
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
set line [format "largest clock slew at a register: %.1f ps" $worst_slew]
set file [open $clock_report a]
puts $file $line
close $file
puts $line
