# highlights are drawn only by the window, which runs offscreen and stays open after an error, so errors exit
if {![gui::enabled]} {
  error "zoom: run openroad with -gui"
}
proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc fail {message} {
  puts stderr "zoom: $message"
  exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# the grid hides the cells
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# cells of the patch and buffers of the repair
set names {}
set file [open $::env(ECO_PATCH)/added_cells.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(\S+)} $line -> name]} {
    lappend names $name
  }
}
close $file
set changes $::env(LAYOUT_REPORTS)/eco_6_repair.changes.txt
if {[file exists $changes]} {
  set file [open $changes]
  foreach line [split [read $file] \n] {
    if {[regexp {: added (\S+) } $line -> name]} {
      lappend names $name
    }
  }
  close $file
}
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is not in $::env(LAYOUT_DEF)"
  }
  lappend cells $inst
}

# windows of the spine's height, 60 um wide, each with some of the cells
set core [$block getCoreArea]
set bottom [$core yMin]
set top [$core yMax]
set width [ord::microns_to_dbu 60]
set windows [dict create]
foreach inst $cells {
  lassign [eco_centre $inst] x y
  dict incr windows [expr {$x / $width}]
}

# cells alone, the ECO's own lit, with their nets
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
}
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst $cells {
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      gui::highlight_net [$net getName] 1
    }
  }
}
set margin [ord::microns_to_dbu 2]
foreach column [lsort -integer [dict keys $windows]] {
  set window [lmap value [list [expr {$column * $width}] [expr {$bottom - $margin}] [expr {($column + 1) * $width}] \
    [expr {$top + $margin}]] { ord::dbu_to_microns $value }]
  set image $::env(ECO_ZOOM_PREFIX)_[expr {$column * 60}].png
  save_image -area $window -resolution 0.02 $image
  puts [format "zoom: %d cells in (%.1f %.1f) to (%.1f %.1f) um, %s" [dict get $windows $column] {*}$window $image]
}
exit
