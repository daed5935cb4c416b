# a repair stage replayed on its input database, step by step, by the commands of its script; after each step the
# instances that it added are counted by name and cell, and those that it took out by name
source flow/scripts/load.tcl
if {$::env(REPLAY_STAGE) ni {3_1_place 3_1_place_kept 3_3_repair}} {
  source flow/scripts/backend.tcl
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
  return $names
}

set report [open $::env(REPLAY_REPORT) w]
set names_file [open $::env(REPLAY_NAMES) w]
set before [instance_names]
proc step_done {step} {
  set after [instance_names]
  set added [dict create]
  dict for {name master} $after {
    if {![dict exists $::before $name]} {
      set prefix [regsub {[0-9]+$} [regsub {^.*/} $name {}] N]
      if {[string match _* $prefix]} {
        set prefix _N_
      }
      dict incr added "$prefix [regsub {_ASAP7_75t_} $master _]"
      puts $::names_file "$::env(REPLAY_STAGE)\t$step\t$name\t$master"
    }
  }
  set removed 0
  dict for {name master} $::before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  foreach key [lsort [dict keys $added]] {
    puts $::report "$::env(REPLAY_STAGE)\t$step\tadded\t$key\t[dict get $added $key]"
  }
  puts $::report "$::env(REPLAY_STAGE)\t$step\tremoved\t\t$removed"
  flush $::report
  set ::before $after
}

switch $::env(REPLAY_STAGE) {
  3_1_place {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)
    step_done global_placement
  }
  3_1_place_kept {
    # what limits and setup ask for when the placement keeps the netlist as synthesized
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED) -keep_resize_below_overflow 0
    step_done global_placement
    estimate_parasitics -placement
    repair_design
    step_done repair_design
    estimate_parasitics -placement
    repair_timing -setup
    step_done repair_timing_setup
  }
  3_3_repair {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
    buffer_ports -inputs -outputs
    step_done buffer_ports
    repair_design
    step_done repair_design
    estimate_parasitics -placement
    repair_timing -setup
    step_done repair_timing_setup
    if {$::env(VT_SHARE_TARGET) ne ""} {
      source flow/scripts/vt_recover.tcl
      step_done vt_recover
    }
    detailed_placement
    step_done detailed_placement
  }
  4_2_cts_repair {
    estimate_parasitics -placement
    time_with_tree
    estimate_parasitics -placement
    repair_design
    step_done repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    step_done repair_timing_setup
    if {$::env(VT_SHARE_TARGET) ne ""} {
      source flow/scripts/vt_recover.tcl
      step_done vt_recover
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[run_hook hold_options]
    step_done repair_timing_hold
    source flow/scripts/port_buffers.tcl
    step_done port_buffers
    detailed_placement
    step_done detailed_placement
  }
  5_1_grt {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
    global_route -verbose
    time_with_tree
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    step_done repair_timing_setup
    repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[run_hook hold_options]
    step_done repair_timing_hold
    source flow/scripts/port_buffers.tcl
    step_done port_buffers
    detailed_placement
    step_done detailed_placement
  }
  default {
    error "no replay for stage $::env(REPLAY_STAGE)"
  }
}

# the replay's instances against the stage's own result, where the replay ran the stage as scripted
if {$::env(REPLAY_DEF) ne ""} {
  set stage_names [dict create]
  set file [open $::env(REPLAY_DEF)]
  set inside 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [string match "- *" $line]} {
      dict set stage_names [string map {\\ {}} [lindex $line 1]] [lindex $line 2]
    }
  }
  close $file
  set same 0
  set other 0
  dict for {name master} $before {
    if {[dict exists $stage_names $name] && [dict get $stage_names $name] eq $master} {
      incr same
    } else {
      incr other
    }
  }
  set differing [expr {$other + [dict size $stage_names] - $same}]
  puts $report "$::env(REPLAY_STAGE)\tagainst_stage\tsame\t\t$same"
  puts $report "$::env(REPLAY_STAGE)\tagainst_stage\tdiffering\t\t$differing"
  puts "replay of $::env(REPLAY_STAGE): $same instances as in the stage's DEF, $differing differing"
}
close $report
close $names_file
