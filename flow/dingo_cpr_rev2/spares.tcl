source flow/scripts/load.tcl

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

proc positive {name value} {
  if {![string is double -strict $value] || $value <= 0} {
    error "spares: $name is '$value', not a positive number"
  }
  return $value
}

proc count {name value} {
  if {![string is integer -strict $value] || $value < 0} {
    error "spares: $name is '$value', not a count"
  }
  return $value
}

# a master must be in the LEF and the Liberty, one row high, and not barred
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
    error "spares: no master $name in the libraries"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spares: $name is barred by $pattern in DONT_USE_CELLS"
    }
  }
  if {[$master getHeight] != $::row_height} {
    error "spares: $name is not one row high"
  }
  return $master
}

proc clock_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no clock port $port"
  }
  return [$bterm getNet]
}

# rows
set rows [$block getRows]
if {![llength $rows]} {
  error "spares: the floorplan has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [lindex [[lindex $rows 0] getOrigin] 0]
set segments [dict create]
set orients [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  if {[$row getSite] ne $site || ($x - $grid) % $site_width} {
    error "spares: row [$row getName] is off the site grid of [$site getName]"
  }
  if {[dict exists $orients $y] && [dict get $orients $y] ne [$row getOrient]} {
    error "spares: rows at y [um $y] differ in orientation"
  }
  dict set orients $y [$row getOrient]
  dict lappend segments $y [list [$box xMin] [$box xMax]]
}
set levels [lsort -integer [dict keys $segments]]
set bottom [lindex $levels 0]
foreach y $levels {
  if {($y - $bottom) % $row_height} {
    error "spares: row at y [um $y] is off the row pitch"
  }
}
set level_count [expr {([lindex $levels end] - $bottom) / $row_height + 1}]

# group content
set scan_master [spare_master $::env(SCAN_FLOP_CELL)]
foreach pin {CLK D SE SI QN} {
  if {[$scan_master findMTerm $pin] eq "NULL"} {
    error "spares: $::env(SCAN_FLOP_CELL) has no pin $pin"
  }
}
lassign $::env(TIELO_CELL_AND_PORT) name low_port
set low_master [spare_master $name]
lassign $::env(TIEHI_CELL_AND_PORT) name high_port
set high_master [spare_master $name]
set content {}
foreach entry $::env(SPARE_CELLS) {
  set fields [split $entry :]
  lassign $fields kind name number
  if {[llength $fields] != 3 || ![regexp {^[a-z][a-z0-9]*$} $kind] || $kind in {flop tiehi tielo}
      || [lsearch -index 0 $content $kind] >= 0 || [count SPARE_CELLS $number] == 0} {
    error "spares: SPARE_CELLS entry '$entry' is not kind:master:count with a new kind"
  }
  lappend content [list $kind [spare_master $name] $number]
}
lappend content [list flop $scan_master [count SPARE_FLOPS $::env(SPARE_FLOPS)]]
lappend content [list tielo $low_master 1] [list tiehi $high_master 1]
foreach kind $::env(SPARE_TIE_HIGH) {
  if {[lsearch -index 0 $content $kind] < 0 || $kind in {flop tiehi tielo}} {
    error "spares: SPARE_TIE_HIGH names $kind, which is no gate of SPARE_CELLS"
  }
}
set rows_per_group $::env(SPARE_GROUP_ROWS)
if {$rows_per_group ni {1 2}} {
  error "spares: SPARE_GROUP_ROWS is '$rows_per_group', not 1 or 2"
}
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  error "spares: no net scan_en"
}

# cells in the order of their kinds, cut into rows of about equal width, so that the mux keeps its inverter
set members {}
foreach entry $content {
  lassign $entry kind master number
  for {set index 0} {$index < $number} {incr index} {
    lappend members [list $kind $index $master [$master getWidth]]
  }
}
set total [tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]]
set cut [llength $members]
if {$rows_per_group == 2} {
  set least $total
  set sum 0
  for {set index 0} {$index < [llength $members]} {incr index} {
    set sum [expr {$sum + [lindex $members $index 3]}]
    if {max($sum, $total - $sum) < $least} {
      set least [expr {max($sum, $total - $sum)}]
      set cut [expr {$index + 1}]
    }
  }
}
set parts [list [lrange $members 0 [expr {$cut - 1}]]]
if {$rows_per_group == 2} {
  lappend parts [lrange $members $cut end]
}
set widths [lmap part $parts { tcl::mathop::+ {*}[lmap member $part { lindex $member 3 }] }]
set group_width [tcl::mathfunc::max {*}$widths]

# targets: the regions at their own pitch, then the spine at its pitch outside them
proc lattice {x0 y0 x1 y1 pitch} {
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set lines [expr {max(1, round(($y1 - $y0) / $pitch))}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
    }
  }
  return $points
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set regions {}
foreach variable [lsort [array names ::env SPARE_REGION_*]] {
  set fields $::env($variable)
  lassign $fields module x0 y0 x1 y1 pitch clock
  if {[llength $fields] != 7} {
    error "spares: $variable is '$fields', not module x0 y0 x1 y1 pitch clock"
  }
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is double -strict $value]} {
      error "spares: $variable has '$value' for a coordinate"
    }
  }
  positive "the pitch of $variable" $pitch
  clock_net $clock
  if {$x0 >= $x1 || $y0 >= $y1 || $x1 <= [lindex $core_box 0] || $x0 >= [lindex $core_box 2]
      || $y1 <= [lindex $core_box 1] || $y0 >= [lindex $core_box 3]} {
    error "spares: $variable is no box over the core"
  }
  lappend regions [list $module $x0 $y0 $x1 $y1 $pitch $clock]
}
set targets {}
foreach region $regions {
  lassign $region module x0 y0 x1 y1 pitch clock
  foreach point [lattice $x0 $y0 $x1 $y1 $pitch] {
    lappend targets [list {*}$point $pitch $clock $module]
  }
}
set pitch [positive SPARE_PITCH $::env(SPARE_PITCH)]
clock_net $::env(SPARE_CLOCK)
foreach point [lattice {*}$core_box $pitch] {
  lassign $point x y
  set inside 0
  foreach region $regions {
    lassign $region module x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend targets [list $x $y $pitch $::env(SPARE_CLOCK) spine]
  }
}
set targets [lsort -real -index 0 [lsort -real -index 1 $targets]]

# placed cells, blockages, and the macros with their halos, as spans of x on each row
proc blocked_rows {exclude} {
  set block [ord::get_db_block]
  lassign [lmap value $::env(MACRO_PLACE_HALO) { ord::microns_to_dbu $value }] halo_x halo_y
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [string match $exclude [$inst getName]]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      set margin [list $halo_x $halo_y $halo_x $halo_y]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set margin [lmap mine $margin own [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] { expr {max($mine, $own)} }]
      }
      set edges [lmap edge $edges side $margin sign {-1 -1 1 1} { expr {$edge + $sign * $side} }]
    }
    lappend boxes $edges
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set spans [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $::bottom) / $::row_height)}]
    set last [expr {min($::level_count - 1, ($y1 - $::bottom - 1) / $::row_height)}]
    for {set level $first} {$level <= $last} {incr level} {
      dict lappend spans $level [list $x0 $x1]
    }
  }
  return $spans
}

# left edges on the site grid at which a cell of this width fits between the obstructions of a row
proc free_starts {level width} {
  set y [expr {$::bottom + $level * $::row_height}]
  if {![dict exists $::segments $y]} {
    return {}
  }
  set taken [expr {[dict exists $::blocked $level] ? [lsort -integer -index 0 [dict get $::blocked $level]] : {}}]
  set starts {}
  foreach segment [lsort -integer -index 0 [dict get $::segments $y]] {
    lassign $segment cursor right
    set gaps {}
    foreach span $taken {
      lassign $span left end
      if {$end <= $cursor} continue
      if {$left >= $right} break
      if {$left > $cursor} {
        lappend gaps [list $cursor $left]
      }
      set cursor [expr {max($cursor, $end)}]
    }
    if {$cursor < $right} {
      lappend gaps [list $cursor $right]
    }
    foreach gap $gaps {
      lassign $gap left right_edge
      set low [expr {$::grid + ($left - $::grid + $::site_width - 1) / $::site_width * $::site_width}]
      set high [expr {$::grid + ($right_edge - $width - $::grid) / $::site_width * $::site_width}]
      if {$low <= $high} {
        lappend starts [list $low $high]
      }
    }
  }
  return $starts
}

proc overlap {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low <= $high} {
        lappend common [list $low $high]
      }
    }
  }
  return $common
}

# groups
set blocked [blocked_rows spare_*]
set fixed_cells {}
set touched {}
set group 0
foreach target $targets {
  lassign $target x y pitch clock near
  set prefix [format spare_g%02d $group]
  set clock_source [clock_net $clock]

  # ties, gates tied off, flops on their clock with SE on scan_en
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set insts [dict create]
  foreach entry $content {
    lassign $entry kind master number
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      dict set insts $kind,$index $inst
      switch $kind {
        tielo {
          [$inst findITerm $low_port] connect $low
        }
        tiehi {
          [$inst findITerm $high_port] connect $high
        }
        flop {
          [$inst findITerm CLK] connect $clock_source
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $enable
        }
        default {
          set tie [expr {$kind in $::env(SPARE_TIE_HIGH) ? $high : $low}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
              $iterm connect $tie
            }
          }
        }
      }
      if {$kind ne "flop"} {
        lappend touched [$inst getName]
      }
    }
  }
  lappend touched [$low getName] [$high getName]

  # nearest row or pair of rows within half a pitch of the target with room for every part
  set window [dbu [expr {$pitch / 2.0}]]
  set tx [dbu $x]
  set ty [dbu $y]
  set best {}
  for {set level 0} {$level + $rows_per_group <= $level_count} {incr level} {
    set centre [expr {$bottom + $level * $row_height + $rows_per_group * $row_height / 2}]
    if {abs($centre - $ty) > $window} continue
    set starts [free_starts $level [lindex $widths 0]]
    for {set part 1} {$part < $rows_per_group} {incr part} {
      set starts [overlap $starts [free_starts [expr {$level + $part}] [lindex $widths $part]]]
    }
    set want [expr {$tx - $group_width / 2}]
    foreach span $starts {
      lassign $span left right
      set start [expr {min(max($want, $left), $right)}]
      set start [expr {$left + ($start - $left) / $site_width * $site_width}]
      if {$start < $tx - $window || $start + $group_width > $tx + $window} continue
      set cost [expr {abs($start - $want) + abs($centre - $ty)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $start $level]
      }
    }
  }
  if {![llength $best]} {
    error [format "spares: no legal place for %s within %.1f um of %.3f %.3f" $prefix [expr {$pitch / 2.0}] $x $y]
  }
  lassign $best cost x0 level

  # abutting along each row, in the row's orientation; LOCKED, as the taps, which DEF writes as FIXED
  for {set part 0} {$part < $rows_per_group} {incr part} {
    set y [expr {$bottom + ($level + $part) * $row_height}]
    set x $x0
    foreach member [lindex $parts $part] {
      lassign $member kind index master width
      set inst [dict get $insts $kind,$index]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend fixed_cells $inst
      set x [expr {$x + $width}]
    }
    dict lappend blocked [expr {$level + $part}] [list $x0 $x]
  }
  set origin_y [expr {$bottom + $level * $row_height}]
  puts [format "spares: %s at %.3f %.3f %s on %s near %s, %d cells" $prefix [um $x0] [um $origin_y] \
    [dict get $orients $origin_y] $clock $near [dict size $insts]]
  incr group
}

# gates, ties and tie nets are kept as they are, since the repair otherwise gives every tied input a tie cell of its own
# away from the group; flops stay open to the tree builder and the stitch
set_dont_touch $touched

# every spare cell on a row, on the site grid, in the row's orientation and clear of every other cell
set others [blocked_rows spare_*]
set faults {}
set own [dict create]
foreach inst $fixed_cells {
  set box [$inst getBBox]
  set level [expr {([$box yMin] - $bottom) / $row_height}]
  set y [$box yMin]
  if {![dict exists $orients $y] || [$inst getOrient] ne [dict get $orients $y] || ([$box xMin] - $grid) % $site_width} {
    lappend faults "[$inst getName] off its row"
  }
  set inside 0
  foreach segment [expr {[dict exists $segments $y] ? [dict get $segments $y] : {}}] {
    if {[$box xMin] >= [lindex $segment 0] && [$box xMax] <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend faults "[$inst getName] outside the rows"
  }
  foreach span [expr {[dict exists $others $level] ? [dict get $others $level] : {}}] {
    if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
      lappend faults "[$inst getName] overlaps a placed cell, macro keep-out or blockage"
      break
    }
  }
  dict lappend own $level [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {level spans} $own {
  set spans [lsort -integer -index 0 $spans]
  foreach previous [lrange $spans 0 end-1] next [lrange $spans 1 end] {
    if {[lindex $next 0] < [lindex $previous 1]} {
      lappend faults "[lindex $next 2] overlaps [lindex $previous 2]"
    }
  }
}
if {[llength $faults]} {
  error "spares: [llength $faults] illegal places, [join [lrange $faults 0 9] {; }]"
}

set netlist_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
    incr netlist_cells
  }
}
set spare_cells [llength $fixed_cells]
puts [format "spares: %d groups, %d cells fixed, %.2f%% of the %d cells besides the taps" $group $spare_cells \
  [expr {100.0 * $spare_cells / ($netlist_cells - $spare_cells)}] [expr {$netlist_cells - $spare_cells}]]

save_stage
