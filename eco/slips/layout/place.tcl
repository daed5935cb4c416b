source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source eco/slips/layout/eco.tcl

set block [ord::get_db_block]
set cells [eco_new_cells]
set new [eco_new_names]

# new cells as the patch made them
foreach line [eco_list added_cells.txt] {
  lassign $line name master
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco place: $name is a [[$inst getMaster] getName], the patch made a $master"
  }
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    error "eco place: $name is already [$inst getPlacementStatus]"
  }
}

# the nets of each new cell: sum and count of the placed pins on it, and the new cells on it
# Scan enables are left out, since the enable tree's leaf says little about where the logic is.
set cell_nets [dict create]
foreach inst $cells {
  set name [$inst getName]
  set entries {}
  foreach iterm [eco_signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "SE"} continue
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    set peers {}
    foreach other [$net getITerms] {
      set peer [$other getInst]
      set peer_name [$peer getName]
      if {$peer_name eq $name} continue
      if {[dict exists $new $peer_name]} {
        lappend peers $peer_name
        continue
      }
      lassign [$other getAvgXY] valid x y
      if {!$valid} {
        lassign [eco_centre $peer] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr pins
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] valid x y
      if {!$valid} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr pins
    }
    lappend entries [list $sum_x $sum_y $pins $peers]
  }
  dict set cell_nets $name $entries
}

# the centre of each net's known pins, averaged over the cell's nets; empty while none is known
proc pull {entries targets} {
  set sum_x 0.0
  set sum_y 0.0
  set nets 0
  foreach entry $entries {
    lassign $entry net_x net_y pins peers
    foreach peer $peers {
      if {[dict exists $targets $peer]} {
        lassign [dict get $targets $peer] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pins
      }
    }
    if {$pins} {
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      incr nets
    }
  }
  if {!$nets} {
    return {}
  }
  list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]
}

# first targets outward from the placed pins: cells that meet only new cells wait for their neighbours
set targets [dict create]
set pending [lmap inst $cells { $inst getName }]
while {[llength $pending]} {
  set waiting {}
  set found [dict create]
  foreach name $pending {
    set target [pull [dict get $cell_nets $name] $targets]
    if {[llength $target]} {
      dict set found $name $target
    } else {
      lappend waiting $name
    }
  }
  if {![dict size $found]} {
    error "eco place: [llength $waiting] new cells meet no placed cell, such as [lindex $waiting 0]"
  }
  set targets [dict merge $targets $found]
  set pending $waiting
}

# registers held in their regions, and the rest drawn to the middle of their nets
set held [dict create]
foreach region $::env(ECO_PLACE_REGIONS) {
  lassign [split $region @] pattern box
  lassign [lmap value [split $box ,] { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set matched 0
  dict for {name target} $targets {
    if {![string match $pattern $name]} continue
    lassign $target x y
    dict set targets $name [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
    dict set held $name 1
    incr matched
  }
  if {!$matched} {
    error "eco place: the region $region holds no new cell"
  }
}
for {set sweep 0} {$sweep < $::env(ECO_PLACE_SWEEPS)} {incr sweep} {
  dict for {name entries} $cell_nets {
    if {![dict exists $held $name]} {
      dict set targets $name [pull $entries $targets]
    }
  }
}

# each cell onto the nearest row from its target
set rows [lmap row [$block getRows] { $row getBBox }]
foreach inst $cells {
  lassign [dict get $targets [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach box $rows {
    set row_x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set gap [expr {abs($row_x + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $row_x [$box yMin]]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  $inst setPlacementStatus PLACED
}

set fillers [eco_remove_fillers]
set left_out [eco_legalize $cells $fillers]

# every new cell inside a row
foreach inst $cells {
  set box [$inst getBBox]
  set inside 0
  foreach row $rows {
    if {[$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax] && [$box yMin] >= [$row yMin] && [$box yMax] <= [$row yMax]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    error "eco place: [$inst getName] stands outside the rows"
  }
}

# displacement from the targets
set lines [list [format "%-48s %-22s %18s %18s %8s" cell master "target um" "placed um" "moved"]]
set total 0.0
set largest 0.0
foreach inst $cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [eco_centre $inst] placed_x placed_y
  set moved [ord::dbu_to_microns [eco_distance [list $x $y] [list $placed_x $placed_y]]]
  set total [expr {$total + $moved}]
  set largest [expr {max($largest, $moved)}]
  lappend lines [format "%-48s %-22s %8.2f %8.2f  %8.2f %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] $moved]
}
eco_write cells.rpt $lines
eco_write fillers.txt [lmap filler $left_out { join $filler " " }]

# mean place by module
set modules [dict create]
foreach inst $cells {
  set module [expr {[string first . [$inst getName]] > 0 ? [lindex [split [$inst getName] .] 0] : "gates"}]
  lassign [eco_centre $inst] x y
  dict lappend modules $module [list $x $y]
}
set summary [list [format "new cells placed %d, displacement from the targets mean %.2f um, largest %.2f um" \
  [llength $cells] [expr {[llength $cells] ? $total / [llength $cells] : 0}] $largest] \
  "registers held in their regions [dict size $held], gates drawn in $::env(ECO_PLACE_SWEEPS) sweeps" \
  "fillers removed [llength $left_out], listed in $eco_stage.fillers.txt"]
dict for {module places} $modules {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  lappend summary [format "  %-24s %4d cells about (%.1f, %.1f) um" $module [llength $places] \
    [ord::dbu_to_microns [expr {round($x / [llength $places])}]] [ord::dbu_to_microns [expr {round($y / [llength $places])}]]]
}
eco_report $summary

save_stage
