# the typical corner is timed here alone, for the clock slew limit
set ::env(CORNERS) $::env(FINAL_CORNERS)
source flow/scripts/load.tcl
source flow/scripts/backend.tcl

set reports $::env(LAYOUT_REPORTS)
set stage [file tail $::env(LAYOUT_OUTPUT)]

# the database and its DEF go out ahead of extraction
save_stage
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(LAYOUT_OUTPUT).v

time_with_tree
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_OUTPUT).spef
read_spef $::env(LAYOUT_OUTPUT).spef

check_placement
report_wire_length -detailed_route -summary > $reports/$stage.wires.rpt
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

# cells and area without fill, which the summary above counts as cells
set block [ord::get_db_block]
set cells 0
set area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] in $::env(FILL_CELLS)} {
    set fill_area [expr {$fill_area + $size}]
  } elseif {[$master getName] ne $::env(TAP_CELL_NAME)} {
    incr cells
    set area [expr {$area + $size}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set lines [list \
  [format "without fill: cells %d, area %.1f um2, fill %.1f um2" $cells $area $fill_area] \
  [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]]
set file [open $reports/$stage.summary.rpt a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
