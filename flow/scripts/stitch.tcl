source flow/scripts/load.tcl

# a net that only drives a cut port is taken out, with the tie cells and buffers behind it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# single-input cells that a clock or a synchronizer's data passes: buffers, inverters, clock gates
proc pass_through {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr inputs
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]] || $inputs == 1} {
    return $output
  }
  return NULL
}

# a pin moves along its own edge to the place of a flop
proc move_pin {block name inst} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set die [$block getDieArea]
  lassign [$inst getLocation] x y
  set edges [dict create \
    bottom [list $x [$die yMin] [expr {[$box yMin] - [$die yMin]}]] \
    top [list $x [$die yMax] [expr {[$die yMax] - [$box yMax]}]] \
    left [list [$die xMin] $y [expr {[$box xMin] - [$die xMin]}]] \
    right [list [$die xMax] $y [expr {[$die xMax] - [$box xMax]}]]]
  set edge [lindex [lsort -real -index 1 [lmap {side place} $edges { list $side [lindex $place 2] }]] 0 0]
  lassign [dict get $edges $edge] x y
  set layer [$box getTechLayer]

  # step along the edge, two pitches at a time, until no other pin is on the spot
  set along [expr {$edge in {bottom top} ? "x" : "y"}]
  set step [expr {2 * ($along eq "x" ? [$layer getPitchX] : [$layer getPitchY])}]
  for {set try 0} {$try < 400} {incr try} {
    set offset [expr {($try % 2 ? -1 : 1) * (($try + 1) / 2) * $step}]
    set px [expr {$along eq "x" ? $x + $offset : $x}]
    set py [expr {$along eq "y" ? $y + $offset : $y}]
    place_pin -pin_name $name -layer [$layer getName] -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
      -force_to_die_boundary
    if {![pin_overlaps $block $name]} {
      return
    }
  }
  error "scan stitch: no free place on the $edge edge for $name"
}

# true when another pin's shape on the same layer comes within a pitch of this one's
proc pin_overlaps {block name} {
  set own [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set layer [$own getTechLayer]
  set gap [expr {[$layer getPitchX] > [$layer getPitchY] ? [$layer getPitchX] : [$layer getPitchY]}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMax] + $gap > [$own xMin] && [$own xMax] + $gap > [$box xMin]
            && [$box yMax] + $gap > [$own yMin] && [$own yMax] + $gap > [$box yMin]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]
}

set block [ord::get_db_block]

# scan flops by the clock port that reaches them, through buffers and clock gates, and by the nearest gate
array set domain {}
array set gate {}
foreach rule $::env(SCAN_CLOCK_CHAINS) {
  lassign [split $rule :] clock count
  set nets [list [list [[$block findBTerm $clock] getNet] "ungated $clock"]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net group
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set domain([$inst getName]) $clock
          set gate([$inst getName]) $group
        }
      } elseif {![[$inst getMaster] isBlock]} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lappend nets [list [pass_through $inst] [$inst getName]]
        } else {
          lappend nets [list [pass_through $inst] $group]
        }
      }
    }
  }
}

# the flops that a net reaches on D, through buffers and inverters
proc data_loads {net depth} {
  set flops {}
  for {set level 0} {$level < $depth && [llength $net]} {incr level} {
    set next {}
    foreach each $net {
      foreach load [$each getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal]} continue
        if {[is_scan_flop $inst]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend flops $inst
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend next [pass_through $inst]
        }
      }
    }
    set net [lsearch -all -inline -not $next NULL]
  }
  return $flops
}

# synchronizers: a first stage takes an asynchronous input on D, and its second stage follows it on the chain
array set follower {}
foreach name $::env(ASYNC_INPUTS) {
  foreach first [data_loads [[$block findBTerm $name] getNet] 8] {
    # timing-driven placement may rebuffer the path between the stages, so up to eight cells are passed
    set second [lindex [data_loads [[$first findITerm QN] getNet] 8] 0]
    if {$second eq ""} {
      error "scan stitch: no second stage behind [$first getName]"
    }
    set follower([$first getName]) $second
    puts "scan stitch: synchronizer [$first getName] into [$second getName]"
  }
}
if {[llength $::env(ASYNC_INPUTS)] && ![array size follower]} {
  error "scan stitch: no synchronizer behind $::env(ASYNC_INPUTS)"
}
set followers [lmap name [array names follower] { set follower($name) }]

# flops walked up in bands of alternating direction
proc band_walk {flops band} {
  set keyed [lmap flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# chains by clock and location: flops split by x into equal columns, each walked in bands
# by gate, the flops behind each gate (and the ungated ones of a clock as one more group) are walked the same way in
# columns of a chain's length, the groups in order of mean x, and the list is cut into chains of equal length, so that
# most links join two flops behind one gate, whose clock paths differ little and need fewer hold buffers
set stitch_order [expr {[info exists ::env(SCAN_STITCH_ORDER)] ? $::env(SCAN_STITCH_ORDER) : "location"}]
if {$stitch_order ni {location gate}} {
  error "scan stitch: order $stitch_order is neither location nor gate"
}
set chain 0
set band [ord::microns_to_dbu 5.4]
foreach rule $::env(SCAN_CLOCK_CHAINS) {
  lassign [split $rule :] clock count
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || $inst in $followers} continue
    set name [$inst getName]
    if {![info exists domain($name)]} {
      error "scan stitch: no clock port reaches $name"
    }
    if {$domain($name) eq $clock} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set length [expr {int(ceil([llength $flops] / double($count)))}]

  if {$stitch_order eq "gate"} {
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups $gate([[lindex $flop 0] getName]) $flop
    }
    set ranked {}
    dict for {group members} $groups {
      set sum 0
      foreach flop $members {
        incr sum [lindex $flop 1]
      }
      lappend ranked [list [expr {$sum / [llength $members]}] $group]
    }
    set walk {}
    foreach entry [lsort -integer -index 0 $ranked] {
      set members [dict get $groups [lindex $entry 1]]
      set columns [expr {int(ceil([llength $members] / double($length)))}]
      set size [expr {int(ceil([llength $members] / double($columns)))}]
      for {set column 0} {$column < $columns} {incr column} {
        lappend walk {*}[band_walk [lrange $members [expr {$column * $size}] [expr {($column + 1) * $size - 1}]] $band]
      }
    }
    puts "scan stitch: [dict size $groups] clock gate groups on $clock"
  }

  for {set column 0} {$column < $count} {incr column; incr chain} {
    set first [expr {$column * $length}]
    set last [expr {($column + 1) * $length - 1}]
    if {$stitch_order eq "gate"} {
      set walked [lrange $walk $first $last]
    } else {
      set walked [band_walk [lrange $flops $first $last] $band]
    }
    # with the pins fixed, the walk turns round so that the chain ends on the flop nearest its scan output
    if {$::env(SCAN_PINS) eq "fixed"} {
      set box [lindex [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBoxes] 0]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest 0
      set least -1
      for {set index 0} {$index < [llength $walked]} {incr index} {
        lassign [[lindex $walked $index] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$least < 0 || $distance < $least} {
          set least $distance
          set nearest $index
        }
      }
      set walked [concat [lrange $walked [expr {$nearest + 1}] end] [lrange $walked 0 $nearest]]
    }
    set order {}
    foreach inst $walked {
      lappend order $inst
      if {[info exists follower([$inst getName])]} {
        lappend order $follower([$inst getName])
      }
    }

    # the chain goes on from what the RTL threads to its scan output, a hardened block's chain, or else starts at its scan input
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    set previous [port_net $block "scan_in\[$chain\]"]
    set threaded 0
    set net $tied
    while {$net ne "NULL" && !$threaded} {
      set source NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "NULL"} break
      if {[[$source getMaster] isBlock]} {
        # the net keeps the port's name once the port moves on, which a netlist written from the DEF reads as a second driver
        $tied rename "scan_blocks_out_$chain"
        set previous $tied
        set tied NULL
        set threaded 1
      } elseif {[pass_through $source] eq $net} {
        set net NULL
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      } else {
        break
      }
    }

    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
      }
      set previous [$output getNet]
    }

    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
      remove_dangling $tied
    }

    # the scan pins move along their edge to the ends of the chain that they now serve, unless a level keeps them
    if {$::env(SCAN_PINS) eq "move"} {
      move_pin $block "scan_out\[$chain\]" [lindex $order end]
      if {!$threaded} {
        move_pin $block "scan_in\[$chain\]" [lindex $order 0]
      }
    } elseif {$::env(SCAN_PINS) ne "fixed"} {
      error "scan stitch: SCAN_PINS is $::env(SCAN_PINS), neither move nor fixed"
    }
    puts "scan stitch: chain $chain on $clock, [llength $order] flops[expr {$threaded ? ", after the blocks' chains" : ""}]"
  }
}
if {$chain != $::env(SCAN_CHAINS)} {
  error "scan stitch: $chain chains stitched, $::env(SCAN_CHAINS) wanted"
}

save_stage
