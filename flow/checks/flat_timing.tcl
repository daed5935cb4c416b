source flow/checks/flat_load.tcl

set stem $reports/flat_timing.$corner.$mode

# unconstrained endpoints, unclocked registers and loops
# the asynchronous resets have only a max delay into their synchronizers, and inputs that drive nothing are no endpoints, so both pass
set allowed {}
foreach port $::env(ASYNC_INPUTS) {
  lappend allowed $port
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
    lappend allowed [get_full_name $pin]
  }
}
proc idle_input {name} {
  set port [get_ports -quiet $name]
  expr {[llength $port] == 1 && [get_property $port direction] eq "input" && ![drives_load $name]}
}

check_setup -verbose > $stem.check_setup.rpt
set file [open $stem.check_setup.rpt]
set unconstrained {}
set counted 0
set listed 0
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) } $line -> count]} {
    incr counted $count
  } elseif {[regexp {^  (\S.*)$} $line -> name]} {
    incr listed
    if {$name ni $allowed && ![idle_input $name]} {
      lappend unconstrained $name
    }
  } elseif {[string trim $line] ne "" && ![regexp {^\[(WARNING|INFO) [A-Z]+-\d+\]} $line]} {
    error "$stem.check_setup.rpt: unread line '$line'"
  }
}
close $file
if {$counted != $listed} {
  error "$stem.check_setup.rpt: $counted objects counted, $listed listed"
}
if {[llength $unconstrained]} {
  lappend faults "check_setup: [llength $unconstrained] objects unconstrained, unclocked or in loops, such as [lrange $unconstrained 0 4]"
}

# whole design
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stem.hold.rpt
set scene [sta::find_scene $corner]
set lines [list [format "flat timing of %s, %s corner, %s mode, in ps" $::env(DESIGN_NAME) $corner $mode] ""]
lappend lines [format "%-6s %10s %12s" check worst tns]
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  lappend lines [format "%-6s %10.1f %12.1f" $check $worst $total]
  if {$worst < 0} {
    lappend faults [format "%s slack %.1f ps" $check $worst]
  }
}

# paths across the tile boundary, between registers on either side
set top_cells {}
set tile_cells {}
foreach cell [all_registers -cells] {
  if {[in_tile [get_full_name $cell]]} {
    lappend tile_cells $cell
  } else {
    lappend top_cells $cell
  }
}
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

lappend lines "" [format "%-12s %-6s %8s  %s" boundary check slack "startpoint -> endpoint"]
foreach {direction from through to} [list "top to tile" $top_cells $tile_inputs $tile_cells \
                                          "tile to top" $tile_cells $tile_outputs $top_cells] {
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -from $from -through $through -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend faults "no $check path $direction"
      lappend lines [format "%-12s %-6s %8s" $direction $check none]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend lines [format "%-12s %-6s %8.1f  %s -> %s" $direction $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -from $from -through $through -to $to -path_delay $side -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $stem.[string map {" " _} $direction].$check.rpt
  }
}

lappend lines "" $annotation
lappend lines [format "constraints: %d objects listed by check_setup, %d not allowed" $listed [llength $unconstrained]]
if {[llength $faults]} {
  lappend lines "" {*}[lmap fault $faults {string cat "FAIL  " $fault}] "FLAT TIMING FAIL"
} else {
  lappend lines "" "FLAT TIMING PASS"
}

set lines [join $lines \n]
puts $lines
set file [open $stem.rpt w]
puts $file $lines
close $file
if {[llength $faults]} {
  error "flat timing: [llength $faults] faults"
}
