source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source eco/slips/layout/eco.tcl

set block [ord::get_db_block]
set new [eco_new_names]
set started [clock seconds]

# start cells stay as they are: the repair sizes new cells and adds buffers only
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && ![eco_is_filler $inst]} {
    lappend start_cells $inst
  }
}
set start_masters [dict create]
foreach inst $start_cells {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_touch [lmap inst $start_cells { $inst getName }]

# start nets too, but those that the patch or the stitch touched, so that limits the start met are left alone
set ours [dict create]
foreach line [concat [eco_list new_nets.txt] [eco_list touched_nets.txt]] {
  dict set ours [lindex $line 0] 1
}
foreach inst [eco_new_cells] {
  foreach iterm [eco_signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      dict set ours [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $ours [$net getName]] || [$net getSigType] eq "CLOCK"} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch $held_nets

time_with_tree
eco_extract
set before [eco_slacks]

# new buffers need free sites, which only the fillers hold
set fillers [eco_remove_fillers]
set changes {}
set rerouted 0
set setup_margin 0
set hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN)
run_hook eco_repair_price
for {set round 1} {$round <= 3} {incr round} {
  set met 1
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $setup_margin
        || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_margin} {
      set met 0
    }
  }
  if {$met} break

  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}[run_hook hold_options]

  # buffers added and new cells sized or moved in this round
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $names_before $name]} {
      lappend touched $inst
      dict set new $name 1
      lappend changes "round $round: added $name $master"
    } elseif {[dict get $names_before $name] ne [list $master {*}[$inst getLocation]]} {
      lappend touched $inst
      if {[lindex [dict get $names_before $name] 0] ne $master} {
        lappend changes "round $round: sized $name [lindex [dict get $names_before $name] 0] to $master"
      }
    }
  }
  foreach name [dict keys $names_before] {
    if {[$block findInst $name] eq "NULL"} {
      if {[dict exists $start_masters $name]} {
        error "eco repair: the start cell $name was removed"
      }
      lappend changes "round $round: removed $name"
    }
  }
  if {![llength $touched]} break

  # the round's cells legal, with the start locked, and their nets routed
  set movable {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} {
      lappend movable $inst
    }
  }
  set places [eco_places $movable]
  set left_out [eco_legalize $movable {}]
  set nets [dict create]
  foreach inst [concat $touched [lmap name [eco_moved $places] { $block findInst $name }]] {
    foreach iterm [eco_signal_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  eco_route [dict values $nets]
  set drc [eco_drc_count $eco_reports/$eco_stage.drc.rpt]
  if {$drc} {
    error "eco repair: $drc routing violations after round $round"
  }
  incr rerouted [dict size $nets]
  eco_extract
}
set antennas [check_antennas -report_file $eco_reports/$eco_stage.antenna.rpt]

# start cells may only have changed threshold, on the same footprint
set vt_swaps {}
foreach inst $start_cells {
  set was [dict get $start_masters [$inst getName]]
  set master [$inst getMaster]
  if {[$master getName] eq $was} continue
  set old [[ord::get_db] findMaster $was]
  if {[$master getWidth] != [$old getWidth] || [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $was {}]} {
    error "eco repair: the start cell [$inst getName] went from $was to [$master getName]"
  }
  lappend vt_swaps "[$inst getName] $was [$master getName]"
}

# fillers back wherever no new cell stands
set left_out [eco_restore_fillers $fillers [lmap name [dict keys $new] { $block findInst $name }]]
check_placement
unset_dont_touch [lmap inst $start_cells { $inst getName }]
unset_dont_touch $held_nets

source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

eco_write changes.txt [concat $changes [lmap swap $vt_swaps { string cat "threshold " $swap }]]
eco_write fillers.txt [lmap filler $left_out { join $filler " " }]
set added [llength [lsearch -all $changes "*: added *"]]
set sized [llength [lsearch -all $changes "*: sized *"]]
set lines [list "slack before the repair" {*}$before "slack after the repair" {*}[eco_slacks] \
  "start nets held [llength $held_nets], open to the repair [expr {[dict size $ours]}]" \
  "buffers added $added, new cells sized $sized, start cells on another threshold [llength $vt_swaps], nets routed $rerouted" \
  "routing violations 0, antenna violations $antennas" \
  "fillers removed [llength $left_out], listed in $eco_stage.fillers.txt; changes in $eco_stage.changes.txt" \
  "repair took [expr {[clock seconds] - $started}] s"]
eco_report $lines

save_stage
