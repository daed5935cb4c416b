source flow/scripts/load.tcl
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# macros by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_MASTER)} {
    regexp {(\d+)} [$inst getName] -> index
    lappend tiles [list $index $inst]
  } elseif {$master eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
set tiles [lsort -integer -index 0 $tiles]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set columns [expr {[llength $tiles] / 2}]
set tile_master [$db findMaster $::env(TILE_MASTER)]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [$db findMaster $::env(SRAM_MASTER)]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
puts [format "floorplan: %d tiles of %.3f x %.3f um, %d SRAMs of %.3f x %.3f um" \
  [llength $tiles] $tile_width $tile_height [llength $srams] $sram_width $sram_height]

# tile pitch: the least channel, then the origins on the common grid of the tiles' pin layers
set pitch [expr {ceil(($tile_width + $::env(TILE_CHANNEL)) / $::env(TILE_GRID)) * $::env(TILE_GRID)}]
set channel [expr {$pitch - $tile_width}]
set die_width [expr {($columns - 1) * $pitch + $tile_width}]

# spine height, the larger of what the cells need at the target utilization and what the SRAMs need with their strips:
# by area (4,557 um2 after synthesis + 0.073 um2 for each of 7,881 flops) x 1.15 = 5,902 um2 at 58%, with the four
# SRAMs and their halos (3,812 um2), over 649.8 um of rows gives 21.5 um, and by the SRAMs 42 + 2 x 2 (halos)
# + 2 x 4 (strips) = 54 um gives 200 rows, so with a band of 8 rows along each tile row the spine is 58.32 um
# and the die 652.0 by 163.1 um, 4.0 to 1
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match $::env(SCAN_SWAP_PATTERN) [$master getName]]} {
    incr flops
  }
}
set projected [expr {($cell_area + $flops * $::env(SCAN_SWAP_AREA)) * (1.0 + $::env(LAYOUT_GROWTH) / 100.0)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set margin $::env(CORE_MARGIN)
set row_width [expr {$die_width - 2 * $margin}]
set sram_keepout [expr {[llength $srams] * ($sram_width + 2 * $halo_x) * ($sram_height + 2 * $halo_y)}]
set by_area [expr {($projected / ($::env(CORE_UTILIZATION) / 100.0) + $sram_keepout) / $row_width}]
set by_srams [expr {$sram_height + 2 * $halo_y + 2 * $::env(SRAM_STRIP)}]
set rows [expr {int(ceil(max($by_area, $by_srams) / $row_height))}]
set tile_halo [expr {$::env(TILE_HALO_ROWS) * $row_height}]
set spine [expr {$rows * $row_height + 2 * $tile_halo}]
set die_height [expr {2 * $tile_height + $spine}]
puts [format "floorplan: %d cells, %.1f um2 after synthesis, %d flops to swap, %.1f um2 projected" \
  [llength [$block getInsts]] $cell_area $flops $projected]
puts [format "floorplan: spine %.2f um by area at %s%%, %.2f um by the SRAMs, %d rows and tile halos, %.3f um" \
  $by_area $::env(CORE_UTILIZATION) $by_srams $rows $spine]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), tile pitch %.3f um, channels %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $pitch $channel]

# core: the spine's rows alone, clear of the tiles' pin edges
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine}]
set sites [expr {int(floor($row_width / $site_width))}]
set core_left [expr {($die_width - $sites * $site_width) / 2.0}]
set core_left [expr {round($core_left / $site_width) * $site_width}]
set core [list $core_left [expr {$spine_bottom + $tile_halo}] \
  [expr {$core_left + $sites * $site_width}] [expr {$spine_top - $tile_halo}]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] -core_area $core
source $::env(MAKE_TRACKS)

# tiles: north row R0 with pins down, south row MX with pins up, tile k above tile k + N/2
# they lie outside the core, where place_macro refuses them, so they go through the database at origins on track
foreach entry $tiles {
  lassign $entry index inst
  set x [expr {($index % $columns) * $pitch}]
  if {$index < $columns} {
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $spine_top]
  } else {
    $inst setOrient MX
    $inst setLocation [ord::microns_to_dbu $x] 0
  }
  $inst setPlacementStatus FIRM
}

# SRAMs: a row at the west end of the spine, pins west toward the input stage, gaps wide enough for tapped rows
# they block M1 to M4, so the row stays clear of the middle, where the broadcast, selection and phase logic would
# have only M6 to cross it; soft blockages over its gaps and strips made global routing overflow far more
set x [expr {[lindex $core 0] + $::env(SRAM_WEST_OFFSET)}]
set y [expr {($spine_bottom + $spine_top - $sram_height) / 2.0}]
set y [expr {round($y / $::env(SRAM_GRID_Y)) * $::env(SRAM_GRID_Y)}]
foreach inst $srams {
  set x [expr {round($x / $::env(SRAM_GRID_X)) * $::env(SRAM_GRID_X)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $sram_width + $::env(SRAM_GAP)}]
}
check_macros

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts [format "floorplan: %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [um $x] [um $y]]
  }
}

# channels between the tiles hold no cells
for {set column 0} {$column < $columns - 1} {incr column} {
  set left [ord::microns_to_dbu [expr {$column * $pitch + $tile_width}]]
  set right [ord::microns_to_dbu [expr {($column + 1) * $pitch}]]
  foreach {bottom top} [list 0 $spine_bottom $spine_top $die_height] {
    odb::dbBlockage_create $block $left [ord::microns_to_dbu $bottom] $right [ord::microns_to_dbu $top]
  }
}

# pins: clocks and resets at the middle of the north edge, buses on the spine's stretch of their edge
set middle [expr {$die_width / 2.0}]
set vertical [lindex $::env(IO_PLACER_V) 0]
set offset 0.0
foreach name $::env(CENTRED_PINS) {
  place_pin -pin_name $name -layer $vertical -location [list [expr {$middle + $offset}] $die_height] -force_to_die_boundary
  set offset [expr {$offset > 0 ? -$offset : -$offset + $::env(CENTRED_PIN_SPACING)}]
}
set ranges [dict create top "0-$die_width" bottom "0-$die_width" left "$spine_bottom-$spine_top" right "$spine_bottom-$spine_top"]
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in $::env(CENTRED_PINS)} continue
  foreach rule $::env(PIN_SIDES) {
    lassign [split $rule :] pattern edge
    if {[string match $pattern $name]} {
      dict lappend groups $edge $name
      break
    }
  }
}
dict for {edge names} $groups {
  set_io_pin_constraint -pin_names $names -region $edge:[dict get $ranges $edge]
}
set closed [list -exclude bottom:*]
foreach edge {left right} {
  lappend closed -exclude $edge:0-$spine_bottom -exclude $edge:$spine_top-$die_height
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$closed

# short rows beside the SRAMs are dropped by the tap placer, so the gaps between them are kept wide
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

report_design_area
save_stage
