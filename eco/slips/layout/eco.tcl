set eco_reports $::env(LAYOUT_REPORTS)
set eco_stage [file tail $::env(LAYOUT_OUTPUT)]
file mkdir $eco_reports

# lists of the functional patch, each line split into words
proc eco_list {name} {
  set path $::env(ECO_PATCH)/$name
  if {![file exists $path]} {
    error "eco: $path is missing"
  }
  set file [open $path]
  set lines {}
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words]} {
      lappend lines $words
    }
  }
  close $file
  return $lines
}

# new instances, which must all be in the database
proc eco_new_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach line [eco_list added_cells.txt] {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: new cell $name is not in the database"
    }
    lappend cells $inst
  }
  return $cells
}

proc eco_new_names {} {
  set names [dict create]
  foreach line [eco_list added_cells.txt] {
    dict set names [lindex $line 0] 1
  }
  return $names
}

# new registers as instance, clock port and clock gate (NULL where ungated)
proc eco_new_registers {} {
  set block [ord::get_db_block]
  set ports {core_clk clk axi_clk axi_clk}
  set registers {}
  foreach line [eco_list added_registers.txt] {
    lassign $line name clock gate
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: new register $name is not in the database"
    }
    if {![dict exists $ports $clock]} {
      error "eco: $name is on the clock $clock, neither core_clk nor axi_clk"
    }
    set gate_inst NULL
    if {$gate ne "-"} {
      set gate_inst [$block findInst $gate]
      if {$gate_inst eq "NULL"} {
        error "eco: clock gate $gate of $name is not in the database"
      }
    }
    lappend registers [list $inst [dict get $ports $clock] $gate_inst]
  }
  return $registers
}

proc eco_is_filler {inst} {
  expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

proc eco_signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc eco_write {name lines} {
  set file [open $::eco_reports/$::eco_stage.$name w]
  if {[llength $lines]} {
    puts $file [join $lines \n]
  }
  close $file
}

# short report of a stage, also into the log
proc eco_report {lines} {
  eco_write rpt $lines
  puts [join $lines \n]
}

# fillers are taken out whole and put back, under their own names, wherever no new cell stands
proc eco_remove_fillers {} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_filler $inst]} {
      lappend saved [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst getSourceType]]
    }
  }
  set before [llength [[ord::get_db_block] getInsts]]
  remove_fillers
  if {$before - [llength [[ord::get_db_block] getInsts]] != [llength $saved]} {
    error "eco: remove_fillers took [expr {$before - [llength [[ord::get_db_block] getInsts]]}] cells, not the [llength $saved] fillers"
  }
  return $saved
}

# returns the fillers that stay out, as name and master
proc eco_restore_fillers {saved cells} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set block [ord::get_db_block]
  set masters [dict create]
  set left_out {}
  foreach filler $saved {
    lassign $filler name master_name x y orient status source
    if {![dict exists $masters $master_name]} {
      dict set masters $master_name [[ord::get_db] findMaster $master_name]
    }
    set master [dict get $masters $master_name]
    set overlap 0
    if {[dict exists $taken $y]} {
      set right [expr {$x + [$master getWidth]}]
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      lappend left_out [list $name $master_name]
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
  }
  return $left_out
}

# every cell but those given is locked for detailed placement; returns what to give back
proc eco_lock {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set former {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $free [$inst getName]] || $status in {LOCKED FIRM FIXED}} continue
    lappend former [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
  return $former
}

proc eco_unlock {former} {
  foreach entry $former {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# places of all placed cells, to prove later that none moved
proc eco_places {cells} {
  set places [dict create]
  foreach inst $cells {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

proc eco_moved {places} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name (removed)"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

# cells to free sites near where they stand, with the start's cells locked; the fillers must be out already, and those
# that overlap none of the cells are put back; returns the fillers left out
proc eco_legalize {cells fillers} {
  set block [ord::get_db_block]
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set others [lmap inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    set inst
  }]
  set places [eco_places $others]
  set former [eco_lock $cells]
  detailed_placement
  eco_unlock $former
  set moved [eco_moved $places]
  if {[llength $moved]} {
    error "eco: detailed placement moved [llength $moved] locked cells, such as [lrange $moved 0 4]"
  }
  set left_out [eco_restore_fillers $fillers $cells]
  check_placement
  return $left_out
}

# clock branch of a register or net: the clock gate above it (NULL if ungated) and the port at the root
proc eco_clock_source {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list NULL [$bterm getName]]
      }
    }
    set driver [eco_net_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL ""]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list $inst [lindex [eco_clock_source [[$inst findITerm CLK] getNet]] 1]]
    }
    set inputs [lmap iterm [eco_signal_iterms $inst] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return [list NULL ""]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list NULL ""]
}

proc eco_is_register {inst} {
  string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]
}

proc eco_is_clock_pin {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
  }
  expr {[[$iterm getMTerm] getName] eq "CLK"}
}

# the leaves of a branch: nets below the root or gate, through tree buffers, that clock registers or blocks
proc eco_leaves {root gate} {
  set block [ord::get_db_block]
  if {$gate ne "NULL"} {
    set nets [list [[$gate findITerm GCLK] getNet]]
  } else {
    set nets [list [[$block findBTerm $root] getNet]]
  }
  set leaves {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[eco_is_register $inst] || [[$inst getMaster] isBlock]} {
        if {[eco_is_clock_pin $iterm]} {
          incr sinks
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        foreach output [eco_signal_iterms $inst] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# registers with a D from a top input or a QN to a top output, through up to three cells of logic
proc eco_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] || $name in {clk axi_clk} || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {$input != [$iterm isInputSignal]} continue
          if {[eco_is_register $inst]} {
            if {!$input || [[$iterm getMTerm] getName] eq "D"} {
              dict set registers [$inst getName] 1
            }
            continue
          }
          if {$level == 3} continue
          foreach pin [eco_signal_iterms $inst] {
            if {[$pin getNet] ne "NULL" && $input == [$pin isOutputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

# a new register on a path from or to a top port, at any depth
proc eco_on_port_path {inst} {
  set points [concat [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] \
    [get_fanout -from [get_pins [$inst getName]/QN] -endpoints_only -flat]]
  foreach point $points {
    if {[llength [get_ports -quiet [get_full_name $point]]]} {
      return 1
    }
  }
  return 0
}

# a leaf for each new register: the nearest leaf buffer of its branch with room under the cluster size, whose sinks'
# slew stays under the limit with the new load; the slew grows with the load, each new sink bringing its clock pin
# and the wire to the nearest sink of the leaf
# Port registers keep their skew: a new register that is no port register avoids every leaf that clocks one, and a
# new port register (the AXI clear request, whose data comes from the write port) joins a leaf of its peers, since
# every ungated axi_clk leaf clocks port registers.
# Returns register name, leaf net, sinks before, distance in um and the slew foreseen in ps.
proc eco_pick_leaves {registers} {
  set port_registers [eco_port_registers]
  set leaf_size $::env(CTS_CLUSTER_SIZE)
  set slew_limit [expr {$::env(CTS_MAX_SLEW) - $::env(ECO_LEAF_SLEW_MARGIN)}]
  set wire_cap $::env(ECO_LEAF_WIRE_CAP)
  set leaves [dict create]
  set branches [dict create]
  set picks {}
  set barred 0
  foreach register $registers {
    lassign $register inst root gate
    set port [eco_on_port_path $inst]
    set branch [list $root [expr {$gate eq "NULL" ? "" : [$gate getName]}] $port]
    if {![dict exists $branches $branch]} {
      set names {}
      foreach net [eco_leaves $root $gate] {
        set driver [eco_net_driver $net]
        if {$driver eq "NULL"} continue
        set sinks 0
        set slew 0.0
        set places {}
        set ports 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || ![eco_is_clock_pin $iterm]} continue
          set sink [$iterm getInst]
          incr sinks
          lappend places [eco_centre $sink]
          set pin [get_pins -quiet [$sink getName]/[[$iterm getMTerm] getName]]
          if {[llength $pin]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
          }
          if {[dict exists $port_registers [$sink getName]]} {
            incr ports
          }
        }
        if {($ports > 0) != $port} {
          incr barred
          continue
        }
        set load [get_property [get_nets [$net getName]] capacitance]
        dict set leaves [$net getName] [dict create net $net sinks $sinks added 0 slew $slew load $load base $load \
          places $places driver [eco_centre [$driver getInst]]]
        lappend names [$net getName]
      }
      dict set branches $branch $names
    }

    set here [eco_centre $inst]
    set pin_cap [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/CLK] 0] capacitance]
    set best {}
    foreach name [dict get $branches $branch] {
      set leaf [dict get $leaves $name]
      if {[dict get $leaf sinks] + [dict get $leaf added] >= $leaf_size} continue
      set reach {}
      foreach place [dict get $leaf places] {
        set gap [eco_distance $here $place]
        if {![llength $reach] || $gap < $reach} {
          set reach $gap
        }
      }
      set load [expr {[dict get $leaf load] + $pin_cap + $wire_cap * [ord::dbu_to_microns $reach]}]
      set slew [expr {[dict get $leaf slew] * $load / [dict get $leaf base]}]
      if {$slew > $slew_limit} continue
      set distance [eco_distance $here [dict get $leaf driver]]
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $name $distance $load $slew]
      }
    }
    if {![llength $best]} {
      error "eco: no leaf with room on the branch $branch of [$inst getName]"
    }
    lassign $best name distance load slew
    set leaf [dict get $leaves $name]
    lappend picks [list [$inst getName] $name [expr {[dict get $leaf sinks] + [dict get $leaf added]}] \
      [ord::dbu_to_microns $distance] $slew]
    dict set leaf added [expr {[dict get $leaf added] + 1}]
    dict set leaf load $load
    dict lappend leaf places $here
    dict set leaves $name $leaf
  }
  puts "eco: [dict size $port_registers] port registers; $barred leaves barred, since they clock port registers and the new register is none, or the other way round"
  return $picks
}

# incremental routing of the nets given; nets that the router finds no pin access for are routed anew as well
proc eco_route {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {
      detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $::eco_reports/$::eco_stage.drc.rpt -verbose 1
    } message]} {
      break
    }
    if {$attempt > 2 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set stuck {}
    foreach word [regexp -all -inline {[^\s'\"(),]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.*)/([^/]+)$} $word -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend stuck $net
      }
    }
    if {![llength $stuck]} {
      error $message
    }
    puts "eco: routing again with the wires of [llength $stuck] nets removed: [lmap net $stuck {$net getName}]"
    global_route -start_incremental
    foreach net $stuck {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
}

# a mark of each net's wire, to tell which the router changed
proc eco_wires {} {
  set marks [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set marks [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set marks [$net getName] [list [$wire getLength] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $marks
}

proc eco_changed_wires {before} {
  set changed {}
  dict for {name mark} [eco_wires] {
    if {![dict exists $before $name] || [dict get $before $name] ne $mark} {
      lappend changed $name
    }
  }
  return $changed
}

# the supply grid's shapes on the given layers
proc eco_grid {layers} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        lappend shapes [list [$net getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

# the violations in a router's report
proc eco_drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type} $text]
  if {!$count && [string trim $text] ne ""} {
    error "eco: $file holds no violation that can be counted, but is not empty"
  }
  return $count
}

# the timer reads an extraction only through a SPEF file
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(LAYOUT_OUTPUT).spef
  read_spef $::env(LAYOUT_OUTPUT).spef
}

proc eco_slacks {} {
  set lines {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $lines
}
