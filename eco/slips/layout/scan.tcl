source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source eco/slips/layout/eco.tcl

set block [ord::get_db_block]
set registers [eco_new_registers]

# the chain element behind a scan input, through buffers: a flop, a block, a scan input port or none
proc chain_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [eco_net_driver $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list block [$inst getName]]
    }
    if {[eco_is_register $inst]} {
      return [list flop $inst]
    }
    set inputs [lmap iterm [eco_signal_iterms $inst] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return [list none [$inst getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# members of a chain from its head to the scan output, and the head
proc chain_members {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco scan: scan_out\[$chain\] is missing or open"
  }
  set members {}
  set seen [dict create]
  lassign [chain_source [$port getNet]] kind source
  while {$kind eq "flop"} {
    if {[dict exists $seen [$source getName]]} {
      error "eco scan: chain $chain runs in a loop through [$source getName]"
    }
    dict set seen [$source getName] 1
    set members [linsert $members 0 $source]
    set input [$source findITerm SI]
    if {[$input getNet] eq "NULL"} {
      error "eco scan: [$source getName] on chain $chain has an open scan input"
    }
    lassign [chain_source [$input getNet]] kind source
  }
  if {$kind ni {block port}} {
    error "eco scan: chain $chain starts at $source, not at a block or a scan input"
  }
  list $members "$kind $source"
}

# synchronizer first stages: flops with an asynchronous input on D, through buffers
set first_stages [dict create]
foreach name $::env(ASYNC_INPUTS) {
  set nets [list [[$block findBTerm $name] getNet]]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[eco_is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set first_stages [$inst getName] 1
          }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [eco_signal_iterms $inst] {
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
if {[llength $::env(ASYNC_INPUTS)] && ![dict size $first_stages]} {
  error "eco scan: no synchronizer behind $::env(ASYNC_INPUTS)"
}

# chains as they stand, with each member's leaf and branch
set chain_ports {}
foreach rule $::env(SCAN_CLOCK_CHAINS) {
  lassign [split $rule :] clock count
  lappend chain_ports {*}[lrepeat $count $clock]
}
set heads {}
set lengths_before {}
set second_stage [dict create]
set chain_of [dict create]
set leaf_of [dict create]
set branch_of [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lassign [chain_members $chain] members head
  lappend heads $head
  lappend lengths_before [llength $members]
  set chains($chain) [lmap inst $members { $inst getName }]
  foreach inst $members {
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [eco_clock_source $leaf] gate root
    if {$root ne [lindex $chain_ports $chain]} {
      error "eco scan: $name on chain $chain is clocked from $root"
    }
    dict set chain_of $name $chain
    dict set leaf_of $name [$leaf getName]
    dict set branch_of $name [list $root [expr {$gate eq "NULL" ? "" : [$gate getName]}]]
  }
  for {set index 0} {$index < [llength $members]} {incr index} {
    set name [lindex $chains($chain) $index]
    if {[dict exists $first_stages $name]} {
      dict set second_stage $name [lindex $chains($chain) [expr {$index + 1}]]
    }
  }
}
set port_places [lmap bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# the leaf that the clock stage will give each new flop
time_with_tree
read_spef $::env(ECO_START_SPEF)
set picked [dict create]
foreach pick [eco_pick_leaves $registers] {
  dict set picked [lindex $pick 0] [lindex $pick 1]
}

# each new flop beside the nearest start member of its branch, on its own leaf where one is there
# New flops are no neighbours for later ones, so that the new registers spread over the chains. The new flop takes over
# the net that fed the next member's scan input, so the hold buffers of that link stay ahead of it, and the next member
# moves to the new flop's output.
set start_members $branch_of
set lines [list [format "%-44s %5s  %-44s %-44s %s" flop chain after before neighbour]]
foreach register $registers {
  lassign $register inst root gate
  set name [$inst getName]
  set branch [list $root [expr {$gate eq "NULL" ? "" : [$gate getName]}]]
  set leaf [dict get $picked $name]
  set here [eco_centre $inst]
  set best {}
  dict for {member member_branch} $start_members {
    if {$member_branch ne $branch} continue
    set rank [expr {[dict get $leaf_of $member] eq $leaf ? 0 : 1}]
    set distance [eco_distance $here [eco_centre [$block findInst $member]]]
    if {![llength $best] || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $distance < [lindex $best 1])} {
      set best [list $rank $distance $member]
    }
  }
  if {![llength $best]} {
    error "eco scan: no chain member on the branch $branch of $name"
  }
  lassign $best rank distance neighbour
  set chain [dict get $chain_of $neighbour]
  set members $chains($chain)
  set index [lsearch -exact $members $neighbour]

  # a slot before a member, never behind a first stage or the last member; of the two beside the neighbour the one that
  # adds less wire
  set slot -1
  foreach candidate [list [expr {$index + 1}] $index [expr {$index - 1}]] {
    if {$candidate < 0 || $candidate >= [llength $members]} continue
    if {$candidate > 0 && [dict exists $first_stages [lindex $members [expr {$candidate - 1}]]]} continue
    set after [eco_centre [$block findInst [lindex $members $candidate]]]
    set cost [eco_distance $here $after]
    if {$candidate > 0} {
      set before [eco_centre [$block findInst [lindex $members [expr {$candidate - 1}]]]]
      set cost [expr {$cost + [eco_distance $before $here] - [eco_distance $before $after]}]
    }
    if {$slot < 0 || $cost < $slot_cost} {
      set slot $candidate
      set slot_cost $cost
    }
    if {$candidate == $index && $slot >= 0} break
  }
  if {$slot < 0} {
    error "eco scan: no slot for $name beside $neighbour on chain $chain"
  }
  set next [$block findInst [lindex $members $slot]]
  set input [$next findITerm SI]
  set feed [$input getNet]
  $input disconnect
  [$inst findITerm SI] connect $feed
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_$name"]
  }
  $input connect [$output getNet]

  set chains($chain) [linsert $members $slot $name]
  dict set chain_of $name $chain
  dict set leaf_of $name $leaf
  dict set branch_of $name $branch
  set previous [expr {$slot > 0 ? [lindex $members [expr {$slot - 1}]] : [lindex $heads $chain]}]
  lappend lines [format "%-44s %5d  %-44s %-44s %s" $name $chain $previous [$next getName] \
    [expr {$rank ? "other leaf of the branch" : "same leaf"}]]
}
eco_write flops.rpt $lines

# the chains again from their scan outputs: whole, on one clock, with their heads, pairs and ports
set new_names [lmap register $registers { [lindex $register 0] getName }]
set summary [list [format "%5s %-8s %7s %7s  %s" chain clock before after head]]
set total 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lassign [chain_members $chain] members head
  set names [lmap inst $members { $inst getName }]
  if {$names ne $chains($chain)} {
    error "eco scan: chain $chain does not read back as stitched"
  }
  if {$head ne [lindex $heads $chain]} {
    error "eco scan: chain $chain starts at $head, before at [lindex $heads $chain]"
  }
  if {[dict exists $first_stages [lindex $names end]]} {
    error "eco scan: chain $chain ends on the first stage [lindex $names end]"
  }
  foreach name $names {
    if {[lindex [dict get $branch_of $name] 0] ne [lindex $chain_ports $chain]} {
      error "eco scan: $name is on chain $chain of [lindex $chain_ports $chain]"
    }
  }
  dict for {first second} $second_stage {
    set index [lsearch -exact $names $first]
    if {$index >= 0 && [lindex $names [expr {$index + 1}]] ne $second} {
      error "eco scan: the synchronizer $first no longer feeds $second on chain $chain"
    }
  }
  incr total [llength $names]
  lappend summary [format "%5d %-8s %7d %7d  %s" $chain [lindex $chain_ports $chain] [lindex $lengths_before $chain] \
    [llength $names] $head]
}
set flops 0
foreach inst [$block getInsts] {
  if {[eco_is_register $inst]} {
    incr flops
  }
}
if {$total != $flops} {
  error "eco scan: $total of $flops scan flops on the chains"
}
set ports_now [lmap bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
if {$ports_now ne $port_places} {
  error "eco scan: scan ports moved"
}
lappend summary "new flops stitched [llength $registers], scan flops on the chains $total"
eco_report $summary

save_stage
