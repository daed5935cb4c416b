# the repair after the tree, replayed
source flow/phase_tile/hold_padding.tcl

set repair_margin [expr {double($::env(HOLD_REPAIR_MARGIN))}]

proc short_end {end limit} {
  expr {[dict exists $::near $end] && [dict get $::near $end] < $limit}
}

# met ends, as hold_padding.tcl counts them at the worse corner
set met_ends {}
dict for {end signoff_slack} $signoff {
  if {![short_end $end $margin]} {
    lappend met_ends $end
  }
}

# endpoints that each new buffer reaches, and the one at the end of its worst path
set reached [dict create]
set worst_of [dict create]
set shared_buffers 0
set new_buffers 0
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {[dict exists $existing $name]} continue
  incr new_buffers
  set shared 0
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
    set end [get_full_name $pin]
    dict lappend reached $end $name
    if {[short_end $end $repair_margin]} {
      set shared 1
    }
  }
  dict set shared_of $name $shared
  incr shared_buffers $shared
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
  if {$path_end ne ""} {
    dict lappend worst_of [get_full_name [get_property $path_end endpoint]] $name
  }
}

# each met end by the buffers on its worst path after the repair and by those behind it at all
set file [open $::env(HOLD_MET_ENDS) w]
puts $file "# endpoint, slack before the hold repair at the worse corner (ps), padded on a worst path, reached, shared"
set counts [dict create worst 0 worst_shared 0 reached 0 reached_shared 0]
set alone_slacks {}
foreach end $met_ends {
  set slack >20
  if {[dict exists $near $end]} {
    set slack [format %.2f [dict get $near $end]]
  }
  set worst [expr {[dict exists $worst_of $end] ? [llength [dict get $worst_of $end]] : 0}]
  set behind [expr {[dict exists $reached $end] ? [llength [dict get $reached $end]] : 0}]
  set shared 0
  if {$behind} {
    foreach name [dict get $reached $end] {
      set shared [expr {$shared || [dict get $shared_of $name]}]
    }
    dict incr counts reached
    dict incr counts reached_shared $shared
    if {!$shared && [dict exists $near $end]} {
      lappend alone_slacks [dict get $near $end]
    }
  }
  if {$worst} {
    dict incr counts worst
    set worst_shared 0
    foreach name [dict get $worst_of $end] {
      set worst_shared [expr {$worst_shared || [dict get $shared_of $name]}]
    }
    dict incr counts worst_shared $worst_shared
  }
  puts $file [format "%s %s %d %d %d" $end $slack $worst $behind $shared]
}
close $file

set lines [list [format "padding %s, margin %s ps: %d padded endpoints of the build met the %.1f ps margin at both corners before the hold repair" \
  $::env(HOLD_PADDING) $::env(HOLD_REPAIR_MARGIN) [llength $met_ends] $margin]]
lappend lines [format "  on a new buffer's worst path: %d, %d of them through a buffer that also reaches an end under %s ps" \
  [dict get $counts worst] [dict get $counts worst_shared] $::env(HOLD_REPAIR_MARGIN)]
lappend lines [format "  behind a new buffer at all: %d, %d of them behind one that also reaches an end under %s ps" \
  [dict get $counts reached] [dict get $counts reached_shared] $::env(HOLD_REPAIR_MARGIN)]
if {[llength $alone_slacks]} {
  lappend lines "  slack before the repair of those behind no shared buffer, ps: least, 10%, median, 90%, most: [join [quantiles $alone_slacks] {, }]"
}
lappend lines [format "new hold buffers: %d, %d of them reach an end under %s ps before the repair, %d reach none" \
  $new_buffers $shared_buffers $::env(HOLD_REPAIR_MARGIN) [expr {$new_buffers - $shared_buffers}]]

set file [open $::env(HOLD_MET_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
