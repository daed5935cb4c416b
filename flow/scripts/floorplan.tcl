source flow/scripts/load.tcl
check_constraints

# projected final area: synthesis, the scan swap and the growth in tree and repair
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match $::env(SCAN_SWAP_PATTERN) [$master getName]]} {
    incr flops
  }
}
set projected [expr {($cell_area + $flops * $::env(SCAN_SWAP_AREA)) * (1.0 + $::env(LAYOUT_GROWTH) / 100.0)}]
set core_area [expr {$projected / ($::env(CORE_UTILIZATION) / 100.0)}]
puts [format "floorplan: %d cells, %.1f um2 after synthesis, %d flops to swap, %.1f um2 projected, core %.1f um2" \
  [llength [$block getInsts]] $cell_area $flops $projected $core_area]

# core in whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set sites [expr {int(ceil($width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]

# once a level has been routed, its core keeps the pin edge's width and takes the rows that bring the routed cells
# and the taps nearest the target utilization; a row holds the same taps however many rows there are
if {[info exists ::env(CORE_SITES)] && [info exists ::env(ROUTED_CELL_AREA)]} {
  set sites $::env(CORE_SITES)
  set row_area [expr {$sites * $site_width * $row_height}]
  set row_taps [expr {$::env(ROUTED_TAP_AREA) / $::env(ROUTED_ROWS)}]
  set rows [expr {int(round($::env(ROUTED_CELL_AREA) / ($::env(CORE_UTILIZATION) / 100.0 * $row_area - $row_taps)))}]
  puts [format "floorplan: core from the routed cell area of %.1f um2 and %.3f um2 of taps a row, %d sites wide, %.2f%% in %d rows" \
    $::env(ROUTED_CELL_AREA) $row_taps $sites [expr {100.0 * ($::env(ROUTED_CELL_AREA) + $rows * $row_taps) / ($rows * $row_area)}] $rows]
}
set margin $::env(CORE_MARGIN)
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: core %.3f x %.3f um in %d rows of %d sites" $core_width $core_height $rows $sites]

source $::env(MAKE_TRACKS)

# pins on the edge that faces the spine, clk at its middle
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set vertical [lindex $::env(IO_PLACER_V) 0]
foreach name $::env(CENTRED_PINS) {
  place_pin -pin_name $name -layer $vertical -location [list $middle 0] -force_to_die_boundary
}

# the second vertical layer takes pins only where the first is full
set signals 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
set layer [[[ord::get_db] getTech] findLayer $vertical]
set slots [expr {[$die dx] / (2 * [$layer getPitchX])}]
set layers [expr {$signals < 0.8 * $slots ? $vertical : $::env(IO_PLACER_V)}]
puts "floorplan: $signals pins on $layers, $slots slots on $vertical"
set open_edges [lmap side $::env(PIN_SIDES) { lindex [split $side :] end }]
set closed [lmap edge {top bottom left right} {
  if {$edge in $open_edges} continue
  list -exclude $edge:*
}]
if {[info exists ::env(PIN_EDGE)] && $::env(PIN_EDGE) ne ""} {
  # a released pin edge is kept pin for pin, so that a level above sees the same order whatever the rows
  set file [open $::env(PIN_EDGE)]
  set listed {}
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 5} {
      error "floorplan: unreadable line in $::env(PIN_EDGE): $line"
    }
    lassign $line name layer x width depth
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: $::env(PIN_EDGE) names $name, which the design does not have"
    }
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width $depth] -force_to_die_boundary
    lappend listed $name
  }
  close $file
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed && [$bterm getName] ni $::env(CENTRED_PINS)} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "floorplan: $::env(PIN_EDGE) leaves out [llength $missing] pins, such as [lrange $missing 0 4]"
  }
  puts "floorplan: [llength $listed] pins placed from $::env(PIN_EDGE)"
} else {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $layers {*}[concat {*}$closed]
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

report_design_area
save_stage
