set reports $::env(LAYOUT_REPORTS)
file mkdir $reports
set stage [file tail $::env(LAYOUT_OUTPUT)]

# the aim's worst slacks, which repairs go by
set aim_figures {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  dict set aim_figures $corner [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# paths and slacks on the tables, as sign-off reads them
tables_begin
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/$stage.$corner.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/$stage.$corner.hold.rpt
}
report_cell_usage -verbose > $reports/$stage.cells.rpt

# summary table
set summary [list [format "%-8s %10s %12s %10s %12s %10s %10s" corner "setup ps" "setup tns" "hold ps" "hold tns" \
  "aim setup" "aim hold"]]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  lappend summary [format "%-8s %10.1f %12.1f %10.1f %12.1f %10.1f %10.1f" $corner {*}$figures {*}[dict get $aim_figures $corner]]
}
tables_end

# cells by flavour, taps and endcaps aside
set block [ord::get_db_block]
set cells 0
set area 0.0
set tap_area 0.0
set macros 0
set macro_area 0.0
set core [$block getCoreArea]
set flops 0
set scan_flops 0
array set flavour_cells {L 0 R 0 SL 0}
array set flavour_area {L 0.0 R 0.0 SL 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$name eq $::env(TAP_CELL_NAME)} {
    set tap_area [expr {$tap_area + $size}]
    continue
  }
  if {[$master isBlock]} {
    incr macros
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMax] && [$box xMax] > [$core xMin] && [$box yMin] < [$core yMax] && [$box yMax] > [$core yMin]} {
      set macro_area [expr {$macro_area + $size}]
    }
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr flavour_cells($flavour)
    set flavour_area($flavour) [expr {$flavour_area($flavour) + $size}]
  }
  if {[string match $::env(SCAN_FLOP_PATTERN) $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr flops
  }
}
lappend summary [format "cells %d, area %.1f um2, scan flops %d, other flops %d, macros %d" $cells $area $scan_flops $flops $macros]
foreach flavour {L R SL} {
  lappend summary [format "flavour %-2s %6d cells (%4.1f%%), %8.1f um2 (%4.1f%%)" $flavour \
    $flavour_cells($flavour) [expr {100.0 * $flavour_cells($flavour) / $cells}] \
    $flavour_area($flavour) [expr {100.0 * $flavour_area($flavour) / $area}]]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $macro_area}]
lappend summary [format "core %.1f um2 beside macros, utilization %.1f%% with taps" $core_area [expr {100.0 * ($area + $tap_area) / $core_area}]]

set summary [join $summary \n]
puts $summary
set file [open $reports/$stage.summary.rpt w]
puts $file $summary
close $file
