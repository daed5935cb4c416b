if {![file isfile $::env(HOLD_PADDED_ENDS)]} {
  error "hold padding: endpoint list $::env(HOLD_PADDED_ENDS) is missing"
}
source flow/scripts/load.tcl
source flow/scripts/backend.tcl

# the stage up to its hold repair, by the commands of its script
set stage $::env(HOLD_PADDING_STAGE)
set before_setup [llength [get_cells -quiet hold*]]
switch $stage {
  4_2_cts_repair {
    set wires -placement
    estimate_parasitics -placement
    time_with_tree
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  5_1_grt {
    set wires -global_routing
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
    global_route -verbose
    time_with_tree
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  default {
    error "hold padding: no steps for stage $stage"
  }
}
estimate_parasitics $wires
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

# padded endpoints, with their slack at sign-off without the buffers of this stage and later ones
set signoff [dict create]
set file [open $::env(HOLD_PADDED_ENDS)]
foreach line [split [string trim [read $file]] \n] {
  dict set signoff [lindex $line 0] [lindex $line 1]
}
close $file
if {![dict size $signoff]} {
  error "hold padding: no endpoint in $::env(HOLD_PADDED_ENDS)"
}

# the stage's own margin, unless another is asked for
set repair_margin $::env([dict get {4_2_cts_repair HOLD_SLACK_MARGIN 5_1_grt GRT_HOLD_SLACK_MARGIN} $stage])
if {[info exists ::env(HOLD_REPAIR_MARGIN)] && $::env(HOLD_REPAIR_MARGIN) ne ""} {
  set repair_margin $::env(HOLD_REPAIR_MARGIN)
}

# the same endpoints before the repair, at each corner, against that margin
set margin [expr {double($repair_margin)}]
set lines [list "$stage: endpoints that its hold buffers feed: [dict size $signoff]"]
lappend lines [format "%-8s %6s %6s   %s" corner met missed "slack ps before the repair: least, 10%, median, 90%, most"]
foreach corner $::env(CORNERS) {
  set slacks {}
  set missed 0
  set gaps {}
  set missed_meet 0
  dict for {end signoff_slack} $signoff {
    set path_end [lindex [find_timing_paths -path_delay min -to [endpoint $end] -scenes $corner] 0]
    if {$path_end eq ""} {
      error "hold padding: no hold check at $end, $corner corner"
    }
    set slack [get_property $path_end slack]
    lappend slacks $slack
    lappend gaps [expr {$slack - $signoff_slack}]
    if {$slack < $margin} {
      incr missed
      if {$signoff_slack >= $margin} {
        incr missed_meet
      }
    }
  }
  lappend lines [format "%-8s %6d %6d   %s" $corner [expr {[dict size $signoff] - $missed}] $missed [join [quantiles $slacks] {, }]]
  set gap($corner) [list [quantiles $gaps] $missed_meet]
}
lassign $gap(fast) quantiles missed_meet
lappend lines "fast corner against sign-off: this stage's slack less the sign-off one, ps: least, 10%, median, 90%, most"
lappend lines "  [join $quantiles {, }]; $missed_meet endpoints miss here and meet at sign-off"

# every endpoint under a few slacks, for the margin that the padding implies
lappend lines [format "%-10s %10s %10s" "slack under" endpoints "padded"]
foreach limit {0 2 4 6 8 10 15 20} {
  set under [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$limit - 1e-3}] -group_path_count 1000000 -endpoint_path_count 1] {
    dict set under [get_full_name [get_property $path_end endpoint]] 1
  }
  set among [llength [lmap end [dict keys $under] {expr {[dict exists $signoff $end] ? 1 : [continue]}}]]
  lappend lines [format "%8d ps %10d %10d" $limit [dict size $under] $among]
}

# the stage's own hold repair, for its buffer count
repair_timing -hold -hold_margin $repair_margin -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[run_hook hold_options]
set inserted [expr {[llength [get_cells -quiet hold*]] - $before}]
lappend lines [format "hold buffers: %d from the setup repair, %d from the hold repair with a margin of %s ps" \
  [expr {$before - $before_setup}] $inserted $repair_margin]
estimate_parasitics $wires
foreach corner $::env(CORNERS) {
  lappend lines [format "  worst hold after it, %s: %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

set file [open $::env(HOLD_PADDING_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
