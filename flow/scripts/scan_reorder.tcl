set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the chain element behind a net, through buffers: a flop, a block, a scan input or none
proc chain_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none $net]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list block $inst]
    }
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return [list none $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# nearest first, from a place
proc nearest_walk {items places start} {
  set walk {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [distance $here [dict get $places [lindex $items 0]]]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set gap [distance $here [dict get $places [lindex $items $index]]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    set item [lindex $items $best]
    lappend walk $item
    set here [dict get $places $item]
    set items [lreplace $items $best $best]
  }
  return $walk
}

proc leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc leaf_links {members} {
  set count 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[leaf [lindex $members $index]] eq [leaf [lindex $members [expr {$index - 1}]]]} {
      incr count
    }
  }
  return $count
}

# synchronizer first stages, which keep their second stage behind them
set first_stages {}
foreach name $::env(ASYNC_INPUTS) {
  set nets [list [[$block findBTerm $name] getNet]]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend first_stages [$inst getName]
          }
        } elseif {![[$inst getMaster] isBlock] && [llength [signal_inputs $inst]] == 1} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
if {[llength $::env(ASYNC_INPUTS)] && ![llength $first_stages]} {
  error "scan reorder: no synchronizer behind $::env(ASYNC_INPUTS)"
}

set released {}
set total_links 0
set total_before 0
set total_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]

  # members from the scan output back to the block or scan input that heads the chain
  set members {}
  lassign [chain_source [$port getNet]] kind source
  while {$kind eq "flop"} {
    if {$source in $members} {
      error "scan reorder: chain $chain runs in a loop through [$source getName]"
    }
    set members [linsert $members 0 $source]
    lassign [chain_source [[$source findITerm SI] getNet]] kind source
  }
  if {$kind ni {block port}} {
    error "scan reorder: chain $chain does not start at a block or a scan input"
  }

  set units {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {[$inst getName] in $first_stages} {
      if {$index == [llength $members] - 1} {
        error "scan reorder: chain $chain ends on the first stage [$inst getName]"
      }
      incr index
      lappend units [list $inst [lindex $members $index]]
    } else {
      lappend units [list $inst]
    }
  }

  set before [leaf_links $members]

  # the first and last units stay, so the scan pins and the block joins keep their place
  if {[llength $units] > 3} {
    set head [lindex $units 0]
    set tail [lindex $units end]
    set head_leaf [leaf [lindex $head 0]]
    set tail_leaf [leaf [lindex $tail 0]]
    set groups [dict create]
    foreach unit [lrange $units 1 end-1] {
      dict lappend groups [leaf [lindex $unit 0]] $unit
    }

    set unit_places [dict create]
    foreach unit [lrange $units 1 end-1] {
      dict set unit_places $unit [[lindex $unit 0] getLocation]
    }
    set leaf_places [dict create]
    dict for {name group} $groups {
      set x 0
      set y 0
      foreach unit $group {
        lassign [dict get $unit_places $unit] unit_x unit_y
        incr x $unit_x
        incr y $unit_y
      }
      dict set leaf_places $name [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }

    # leaves nearest first, from the first unit's leaf to the last unit's, and the units of a leaf the same way
    set here [[lindex $head end] getLocation]
    set middle [dict keys $groups]
    set middle [lsearch -all -inline -not -exact $middle $head_leaf]
    set middle [lsearch -all -inline -not -exact $middle $tail_leaf]
    set leaves {}
    set start $here
    if {[dict exists $groups $head_leaf]} {
      lappend leaves $head_leaf
      set start [dict get $leaf_places $head_leaf]
    }
    lappend leaves {*}[nearest_walk $middle $leaf_places $start]
    if {$tail_leaf ne $head_leaf && [dict exists $groups $tail_leaf]} {
      lappend leaves $tail_leaf
    }

    set order [list $head]
    foreach name $leaves {
      set walked [nearest_walk [dict get $groups $name] $unit_places $here]
      lappend order {*}$walked
      set here [dict get $unit_places [lindex $walked end]]
    }
    lappend order $tail
    set sequence [concat {*}$order]
    if {[llength $sequence] != [llength $members]} {
      error "scan reorder: chain $chain has [llength $members] flops, and [llength $sequence] once ordered"
    }

    # each scan input straight onto the output of the flop before it, since the repair after the tree buffers it anew
    set previous [lindex $sequence 0]
    foreach inst [lrange $sequence 1 end] {
      set input [$inst findITerm SI]
      lassign [chain_source [$input getNet]] kind source
      if {$source ne $previous} {
        lappend released [[$input getNet] getName]
        $input disconnect
        $input connect [[$previous findITerm QN] getNet]
      }
      set previous $inst
    }
    set members $sequence
  }

  set after [leaf_links $members]
  incr total_links [expr {[llength $members] - 1}]
  incr total_before $before
  incr total_after $after
  puts "scan reorder: chain $chain, [llength $members] flops, $after of [expr {[llength $members] - 1}] links within a leaf, $before before"
}

# buffers that fed only a scan input that has moved
set removed 0
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "NULL" || [is_scan_flop $driver] || [[$driver getMaster] isBlock]} break
    set inputs [signal_inputs $driver]
    if {[llength $inputs] != 1} break
    set next [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}
puts "scan reorder: $total_after of $total_links links within a leaf, $total_before before, $removed buffers removed"
