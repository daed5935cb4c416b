if {![file isfile $::env(HOLD_PADDED_ENDS)]} {
  error "hold padding: endpoint list $::env(HOLD_PADDED_ENDS) is missing"
}
if {![string is double -strict $::env(HOLD_REPAIR_MARGIN)]} {
  error "hold padding: hold margin '$::env(HOLD_REPAIR_MARGIN)' is no number"
}
source flow/scripts/load.tcl
source flow/scripts/backend.tcl

# the repair after the tree up to its hold repair, by the commands of its script
set before_setup [llength [get_cells -quiet hold*]]
estimate_parasitics -placement
time_with_tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
if {$::env(VT_SHARE_TARGET) ne ""} {
  source flow/scripts/vt_recover.tcl
}
estimate_parasitics -placement
set before [llength [get_cells -quiet hold*]]

# an endpoint by name, a pin or an output port
proc endpoint {name} {
  expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}
}

proc quantiles {values} {
  set sorted [lsort -real $values]
  set last [expr {[llength $sorted] - 1}]
  lmap share {0 0.1 0.5 0.9 1} { format %.1f [lindex $sorted [expr {int(round($share * $last))}]] }
}

proc cell_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set total [expr {$total + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $total
}

# padded endpoints, with their slack at sign-off without the buffers
set signoff [dict create]
set file [open $::env(HOLD_PADDED_ENDS)]
foreach line [split [string trim [read $file]] \n] {
  dict set signoff [lindex $line 0] [lindex $line 1]
}
close $file
if {![dict size $signoff]} {
  error "hold padding: no endpoint in $::env(HOLD_PADDED_ENDS)"
}

# the same endpoints before the hold repair, at each corner, against hold and against the stage's own margin
set margin [expr {double($::env(HOLD_SLACK_MARGIN))}]
set lines [list "4_2_cts_repair: endpoints that the build's hold buffers feed: [dict size $signoff]"]
lappend lines [format "%-8s %6s %8s %6s   %s" corner met "margin" missed "slack ps before the hold repair: least, 10%, median, 90%, most"]
foreach corner [concat $::env(CORNERS) worse] {
  set scenes [expr {$corner eq "worse" ? {} : [list -scenes $corner]}]
  set slacks {}
  set missed 0
  set within 0
  set gaps {}
  set missed_meet 0
  set clear [dict create]
  dict for {end signoff_slack} $signoff {
    set path_end [lindex [find_timing_paths -path_delay min -to [endpoint $end] {*}$scenes] 0]
    if {$path_end eq ""} {
      error "hold padding: no hold check at $end, $corner corner"
    }
    set slack [get_property $path_end slack]
    lappend slacks $slack
    lappend gaps [expr {$slack - $signoff_slack}]
    if {$slack < 0} {
      incr missed
      if {$signoff_slack >= 0} {
        incr missed_meet
      }
    } elseif {$slack < $margin} {
      incr within
    } else {
      dict incr clear [regsub {(\\?\[.*|\$.*)$} $end {}]
    }
  }
  set clear_by($corner) [lrange [lsort -stride 2 -index 1 -integer -decreasing $clear] 0 19]
  lappend lines [format "%-8s %6d %8d %6d   %s" $corner [expr {[dict size $signoff] - $missed - $within}] $within $missed \
    [join [quantiles $slacks] {, }]]
  set gap($corner) [list [quantiles $gaps] $missed_meet]
}
lappend lines [format "met: meets the %.1f ps margin; margin: meets hold, not the margin; missed: misses hold" $margin]
lappend lines "padded endpoints that met the margin at both corners, by register: [join $clear_by(worse) { }]"
lassign $gap(fast) gap_quantiles missed_meet
lappend lines "fast corner against sign-off: this stage's slack less the sign-off one, ps: least, 10%, median, 90%, most"
lappend lines "  [join $gap_quantiles {, }]; $missed_meet endpoints miss hold here and meet it at sign-off"

# every endpoint under a few slacks, for the margin that the padding implies
set near [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max 20 -group_path_count 1000000 -endpoint_path_count 1] {
  dict set near [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
lappend lines [format "%-10s %10s %10s   %s" "slack under" endpoints "padded" "at the worse corner"]
foreach limit {0 2 4 6 8 10 15 20} {
  set under 0
  set among 0
  dict for {end slack} $near {
    if {$slack >= $limit} continue
    incr under
    incr among [dict exists $signoff $end]
  }
  lappend lines [format "%8d ps %10d %10d" $limit $under $among]
}

# the stage's own hold repair at the margin given
set area_before [cell_area]
set existing [dict create]
foreach cell [get_cells -quiet hold*] {
  dict set existing [get_full_name $cell] 1
}
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[run_hook hold_options]
estimate_parasitics -placement

set added_area 0.0
set fed [dict create]
set inserted 0
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {[dict exists $existing $name]} continue
  incr inserted
  set master [[ord::get_db_block] findInst $name]
  set master [$master getMaster]
  set added_area [expr {$added_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
  if {$path_end ne ""} {
    dict set fed [get_full_name [get_property $path_end endpoint]] 1
  }
}

# endpoints at the ends of the new buffers' worst paths, by their slack before the repair
set shared 0
set before_missed 0
set before_within 0
foreach end [dict keys $fed] {
  incr shared [dict exists $signoff $end]
  if {![dict exists $near $end]} continue
  set slack [dict get $near $end]
  if {$slack < 0} {
    incr before_missed
  } elseif {$slack < $margin} {
    incr before_within
  }
}
lappend lines [format "hold buffers: %d from the setup repair, %d from the hold repair with a margin of %s ps" \
  [expr {$before - $before_setup}] $inserted $::env(HOLD_REPAIR_MARGIN)]
lappend lines [format "  their area %.2f um2; cell area %.2f um2 before the hold repair, %.2f um2 after it" \
  $added_area $area_before [cell_area]]
lappend lines [format "  endpoints at the ends of their worst paths: %d, %d of them among the build's padded endpoints" [dict size $fed] $shared]
lappend lines [format "  before the repair, at the worse corner, %d of them missed hold, %d met it within the %.1f ps margin, %d met the margin" \
  $before_missed $before_within $margin [expr {[dict size $fed] - $before_missed - $before_within}]]
foreach corner $::env(CORNERS) {
  lappend lines [format "  worst hold after it, %s: %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

set file [open $::env(HOLD_PADDING_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# the repaired database, for hold-buffers
write_db $::env(LAYOUT_OUTPUT).odb
