# endpoint hold slacks at each corner, as a repair stage estimates them or as sign-off reads the routed layout
set source $::env(HOLD_CORRELATION_SOURCE)
set output $::env(HOLD_CORRELATION_SLACKS)

if {$source eq "signoff"} {
  foreach name {HOLD_DEF HOLD_SPEF} {
    if {![file isfile $::env($name)]} {
      error "hold correlation: $name $::env($name) is missing"
    }
  }

  # plain tables from the DEF, without the layout hook, as in hold_causes.tcl
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set kind [string toupper $corner]
    foreach lib [concat $::env(${kind}_LIB_FILES) $::env(${kind}_MACRO_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(HOLD_DEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] || $unannotated > 1000} {
    error "hold correlation: $::env(HOLD_SPEF) leaves drivers unannotated"
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  source flow/scripts/load.tcl
  source flow/scripts/backend.tcl
  time_with_tree
  switch $source {
    placement { estimate_parasitics -placement }
    global_routing {
      set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
      global_route
      estimate_parasitics -global_routing
    }
    routed {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $output.spef
      read_spef $output.spef
      file delete $output.spef
    }
    default { error "hold correlation: unknown source $source" }
  }
}

# every endpoint under the limit, one line each: corner, endpoint, slack in ps
set file [open $output.tmp w]
set count 0
foreach corner $::env(CORNERS) {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $::env(HOLD_CORRELATION_LIMIT) \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    puts $file [format "%s %s %.3f" $corner [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    incr count
  }
  puts [format "%s: worst hold %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $file
if {!$count} {
  error "hold correlation: no endpoint under $::env(HOLD_CORRELATION_LIMIT) ps"
}
file rename -force $output.tmp $output
puts "hold correlation: $count endpoint slacks from $source written to $output"
