# hold buffers of a stage by the path group of the pins they join
source flow/scripts/load.tcl

set block [ord::get_db_block]

proc is_buffer {inst} {
  expr {[string match hold* [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# the port or cell ahead of a buffer, through other buffers
proc start_of {inst} {
  while {1} {
    set input [signal_input $inst]
    if {$input eq "NULL"} {
      return [list none ""]
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    if {![is_buffer [$driver getInst]]} {
      return [list cell [$driver getInst]]
    }
    set inst [$driver getInst]
  }
}

# the pins behind a buffer, through other buffers, and output ports
proc ends_of {inst} {
  set ends {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [signal_output $current]
    if {$output eq "NULL"} continue
    foreach bterm [[$output getNet] getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

proc register_base {name} {
  regsub {(\\?\[.*|\$.*)$} $name {}
}

# first match wins, as in the hold causes
proc group_of {start end} {
  lassign $start start_kind start_object
  lassign $end end_kind end_object
  if {$start_kind eq "port" || $end_kind eq "port"} {
    return ports
  }
  set inst [$end_object getInst]
  set pin [[$end_object getMTerm] getName]
  if {$pin eq "SI"} {
    return scan
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gates
  }
  switch -regexp -- [register_base [$inst getName]] {
    {^(segment_open|valid_pipe|link_pipe)$} { return framing }
    {^s1_} { return coefficient }
    {^s2_} { return product }
    {^s3_} { return saturate }
    {^(s4_full|s6_prefix|s6_suffix|s6_center|s7_metric)$} { return window }
    {^(s[4-8]_[iq]|s5_full|s6_full|s8_metric)$} { return delay }
  }
  return other
}

set order {ports scan gates framing coefficient product saturate window delay other unjoined}
set counts [dict create]
set areas [dict create]
set ports [dict create]
foreach group $order {
  dict set counts $group 0
  dict set areas $group 0.0
}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set total_area [expr {$total_area + $area}]
  set start [start_of $inst]
  set ends [ends_of $inst]
  if {[lindex $start 0] eq "none" || ![llength $ends]} {
    set group unjoined
  } else {
    set group [group_of $start [lindex $ends 0]]
    foreach end [lrange $ends 1 end] {
      if {[lsearch -exact $order [group_of $start $end]] < [lsearch -exact $order $group]} {
        set group [group_of $start $end]
      }
    }
  }
  if {$group eq "ports"} {
    set name [expr {[lindex $start 0] eq "port" ? [lindex $start 1] : [lindex [lindex $ends 0] 1]}]
    dict incr ports [register_base $name]
  }
  dict incr counts $group
  dict set areas $group [expr {[dict get $areas $group] + $area}]
}

set lines [list "hold buffers of [file rootname [file tail $::env(LAYOUT_INPUT)]]: $total, [format %.2f $total_area] um2"]
lappend lines [format "  %-12s %7s %9s" group buffers "area um2"]
foreach group $order {
  lappend lines [format "  %-12s %7d %9.2f" $group [dict get $counts $group] [dict get $areas $group]]
}
lappend lines "ports by name"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $ports] {
  lappend lines [format "  %-12s %7d" $name $count]
}
set file [open $::env(HOLD_BUFFER_REPORT) w]
puts $file [join $lines \n]
close $file
if {[dict get $counts unjoined]} {
  error "hold buffers: [dict get $counts unjoined] buffers join no port or cell"
}
