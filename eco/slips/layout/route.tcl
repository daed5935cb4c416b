source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source eco/slips/layout/eco.tcl

set block [ord::get_db_block]

# nets whose pins changed: new nets, start nets that gained or lost a pin, and every net on a new cell
set nets [dict create]
foreach line [concat [eco_list new_nets.txt] [eco_list touched_nets.txt]] {
  set net [$block findNet [lindex $line 0]]
  if {$net ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
foreach inst [eco_new_cells] {
  foreach iterm [eco_signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
set routed [dict values $nets]

set wires_before [eco_wires]
set grid_before [eco_grid {M8 M9}]
set started [clock seconds]

time_with_tree
eco_route $routed

# the kit has no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $eco_reports/$eco_stage.antenna.rpt]

set changed [eco_changed_wires $wires_before]
set drc [eco_drc_count $eco_reports/$eco_stage.drc.rpt]
if {[eco_grid {M8 M9}] ne $grid_before} {
  error "eco route: the grid on M8 and M9 changed"
}
set unrouted {}
foreach net $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
eco_write nets.txt [lsort $changed]

eco_extract
report_wire_length -detailed_route -summary > $eco_reports/$eco_stage.wires.rpt
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

set targeted [dict create]
foreach net $routed {
  dict set targeted [$net getName] 1
}
set neighbours [llength [lmap name $changed { if {[dict exists $targeted $name]} continue; set name }]]
set lines [list "nets routed anew [llength $routed], wires changed [llength $changed] ($neighbours of them neighbours)" \
  "routing violations $drc, antenna violations $antennas, unrouted nets [llength $unrouted]" \
  "grid on M8 and M9 unchanged ([llength $grid_before] shapes)" \
  "routing took [expr {[clock seconds] - $started}] s"]
eco_report [concat $lines [eco_slacks]]
if {$drc || [llength $unrouted]} {
  error "eco route: $drc routing violations, unrouted [lrange $unrouted 0 9]"
}

save_stage
