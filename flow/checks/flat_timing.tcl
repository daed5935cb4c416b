# the register that the tile's own constraints take as reference, found on the tile alone at this corner
proc tile_alone {} {
  read_sdc $::env(TILE_SDC)
  set words [at_mean_arrival core_clk]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival core_clk names no reference register in $::env(TILE_SDC): $words"
  }
  set ::tile_reference [get_full_name [lindex $words $at+1]]
}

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

# delivery at the tile inputs: earliest data arrival less the early clock arrival at the copy's reference register
source constraints/broadcast_hold.sdc
set budget_source "broadcast_hold in constraints/broadcast_hold.sdc"
if {[info exists ::env(BROADCAST_HOLD_CHECK)] && $::env(BROADCAST_HOLD_CHECK) ne ""} {
  if {![string is double -strict $::env(BROADCAST_HOLD_CHECK)]} {
    error "BROADCAST_HOLD_CHECK '$::env(BROADCAST_HOLD_CHECK)' is not a number"
  }
  set budget_source "BROADCAST_HOLD_CHECK, in place of $broadcast_hold in constraints/broadcast_hold.sdc"
  set broadcast_hold $::env(BROADCAST_HOLD_CHECK)
}

# the scan inputs keep a minimum input delay of 0 in the tile
proc budget {bus} {
  switch -glob -- $bus {
    bc_* - tile_index {return $::broadcast_hold}
    scan_in - scan_en {return 0.0}
  }
  return ""
}

# no arrival is read back as infinite
proc earliest {pin} {
  set found {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_min_$edge]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend found [list $time $edge]
    }
  }
  lindex [lsort -real -index 0 $found] 0
}

# why an input has no arrival: no load in the tile, or a constant from case analysis or from tie cells alone
proc no_arrival {pin} {
  if {![llength [get_fanout -from $pin -levels 1 -trace_arcs all]]} {
    return "no load in the tile"
  }
  set net [get_nets -of_objects $pin]
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [lmap port [get_ports -quiet -of_objects $net -filter "direction == input"] {sta::get_port_pin $port}]]
  if {[llength $drivers] != 1 || [set value [sta::pin_sim_logic_value [lindex $drivers 0]]] ni {0 1}} {
    return ""
  }
  set starts [get_fanin -to $pin -startpoints_only -trace_arcs all]
  foreach start $starts {
    if {[sta::pin_case_logic_value $start] in {0 1}} {
      return "case analysis, $value from [get_full_name $start]"
    }
  }
  foreach start $starts {
    set cell [get_cells -quiet -of_objects $start]
    if {![llength $cell] || [llength [get_pins -of_objects $cell -filter "direction == input"]]} {
      return ""
    }
  }
  if {![llength $starts]} {
    return ""
  }
  return "constant $value, tie cell"
}

set delivery_table [list [format "%-36s %-10s %7s %9s %-4s %9s %9s %8s  %s" \
  pin bus budget arrival edge reference delivery margin state]]
set counts [dict create]
set least [dict create]
set below [dict create]
set held [dict create]
set references {}
set unexplained {}
set stray {}
set unknown {}
set clock_pins {}
foreach copy [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]] {
  set reference_pin [get_pins -quiet $copy/$tile_reference]
  set reference [expr {[llength $reference_pin] ? [get_property $reference_pin arrival_min_rise] : ""}]
  if {![string is double -strict $reference] || abs($reference) >= 1e9} {
    lappend faults "delivery: no clock arrival at $copy/$tile_reference"
    continue
  }
  lappend references $reference

  set inputs [dict create]
  foreach object [get_pins -of_objects [get_cells $copy] -filter "direction == input"] {
    dict set inputs [get_full_name $object] $object
  }
  foreach pin [lsort -dictionary [dict keys $inputs]] {
    set object [dict get $inputs $pin]
    if {[llength [get_property $object clocks]]} {
      lappend clock_pins [file tail $pin]
      continue
    }
    set bus [regsub {\[\d+\]$} [file tail $pin] ""]
    set limit [budget $bus]
    if {$limit eq ""} {
      lappend unknown $pin
      continue
    }
    dict incr counts $bus
    lassign [earliest $object] arrival edge

    if {$arrival eq ""} {
      set state [no_arrival $object]
      if {$state eq ""} {
        lappend unexplained $pin
        set state "NO ARRIVAL"
      } else {
        dict update held $bus causes {dict incr causes $state}
      }
      lappend delivery_table [format "%-36s %-10s %7.1f %9s %-4s %9.1f %9s %8s  %s" $pin $bus $limit - - $reference - - $state]
      continue
    }

    set domains [lmap clock [get_property $object clock_domains] {get_name $clock}]
    if {$domains ne "core_clk"} {
      lappend stray "$pin ([join $domains ,])"
    }
    set delivered [expr {$arrival - $reference}]
    set state met
    if {$delivered < $limit} {
      dict incr below $bus
      set state BELOW
    }
    if {![dict exists $least $bus] || $delivered < [lindex [dict get $least $bus] 0]} {
      dict set least $bus [list $delivered $pin]
    }
    lappend delivery_table [format "%-36s %-10s %7.1f %9.1f %-4s %9.1f %9.1f %8.1f  %s" \
      $pin $bus $limit $arrival $edge $reference $delivered [expr {$delivered - $limit}] $state]
  }
}
set file [open $stem.delivery.rpt w]
puts $file [join $delivery_table \n]
close $file

if {![llength $references]} {
  lappend faults "delivery: no tile copy has its reference register $tile_reference"
  set references 0.0
}
lappend lines "" "delivery at the tile inputs, early data arrival less the early clock arrival at the copy's reference register"
lappend lines [format "reference: %s in every copy, as at_mean_arrival core_clk picks it in %s on the tile alone at this corner" \
  $tile_reference [file tail $::env(TILE_SDC)]]
lappend lines [format "clock arrival at the reference: %.1f to %.1f ps over %d copies" \
  [tcl::mathfunc::min {*}$references] [tcl::mathfunc::max {*}$references] [llength $references]]
lappend lines [format "budget: %.1f ps for bc_* and tile_index (%s), 0 for scan_in and scan_en" $broadcast_hold $budget_source]
lappend lines "" [format "%-12s %5s %7s %8s %6s  %s" bus pins budget least below "where, or why no arrival"]
set broadcast_least {}
foreach bus [lsort -dictionary [dict keys $counts]] {
  set notes {}
  if {[dict exists $held $bus]} {
    set notes [lmap {cause count} [dict get $held $bus] {string cat "$count pins " $cause}]
  }
  if {![dict exists $least $bus]} {
    lappend lines [format "%-12s %5d %7.1f %8s %6s  %s" $bus [dict get $counts $bus] [budget $bus] - - [join $notes {; }]]
    continue
  }
  lassign [dict get $least $bus] delivered pin
  set short [expr {[dict exists $below $bus] ? [dict get $below $bus] : 0}]
  lappend lines [format "%-12s %5d %7.1f %8.1f %6d  %s" $bus [dict get $counts $bus] [budget $bus] $delivered $short \
    [join [concat [list $pin] $notes] {; }]]
  if {$short} {
    lappend faults [format "delivery of %s: %d pins below the budget of %.1f ps, least %.1f ps at %s" \
      $bus $short [budget $bus] $delivered $pin]
  }
  if {[string match bc_* $bus] || $bus eq "tile_index"} {
    lappend broadcast_least [list $delivered $pin]
  }
}
if {[llength $broadcast_least]} {
  lappend lines [format "least of bc_* and tile_index: %.1f ps at %s" {*}[lindex [lsort -real -index 0 $broadcast_least] 0]]
}
if {[llength [lsort -unique $clock_pins]] != 1} {
  lappend faults "delivery: the tile has clock pins {[lsort -unique $clock_pins]}, one expected"
}
if {[llength $unexplained]} {
  lappend faults "delivery: [llength $unexplained] tile inputs without arrival, and neither unloaded nor constant, such as [lrange $unexplained 0 4]"
}
if {[llength $stray]} {
  lappend faults "delivery: [llength $stray] tile inputs reached by another clock than core_clk, such as [lrange $stray 0 4]"
}
if {[llength $unknown]} {
  lappend faults "delivery: [llength $unknown] tile inputs with no budget, such as [lrange $unknown 0 4]"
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
