source flow/scripts/load.tcl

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock gate and root of a clock net, through tree buffers and gates
array set clock_source {}
proc clock_source {net} {
  global clock_source
  set name [$net getName]
  if {[info exists clock_source($name)]} {
    return $clock_source($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set result [list "" [$net getName]]
    if {![llength [$net getBTerms]]} {
      set result [list "" "undriven $name"]
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [clock_source [[$inst findITerm CLK] getNet]] gate root
      set result [list [$inst getName] $root]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set result [clock_source [[lindex [signal_inputs $inst] 0] getNet]]
    } else {
      set result [list "" [$inst getName]]
    }
  }
  set clock_source($name) $result
  return $result
}

# leaf, gate and clock of a register or block
proc clocking {inst} {
  set pin NULL
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set pin $iterm
      }
    }
  } else {
    set pin [$inst findITerm CLK]
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "scan links: no clock at [$inst getName]"
  }
  set leaf [$pin getNet]
  lassign [clock_source $leaf] gate root
  if {$gate eq ""} {
    set gate "ungated $root"
  }
  list [$leaf getName] $gate $root
}

# the chain element that drives a net, through buffers, and the hold buffers passed
proc link_source {net} {
  set hold 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $hold]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] $hold]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list block $inst $hold]
    }
    if {[is_scan_flop $inst]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        return [list none [$inst getName] $hold]
      }
      return [list flop $inst $hold]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return [list none [$inst getName] $hold]
    }
    if {[string match hold* [$inst getName]] && [string match BUF* [$master getName]]} {
      incr hold
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# every scan input of a top register, by the clocking of the two ends
set classes {"same leaf" "other leaf, same gate" "other gate, same clock" "other clock" "from a scan input port"}
foreach class $classes {
  set links($class) 0
  set padded($class) 0
  set buffers($class) 0
}
set broken {}
set source_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set input [$inst findITerm SI]
  if {[$input getNet] eq "NULL"} {
    lappend broken "[$inst getName] (open)"
    continue
  }
  lassign [link_source [$input getNet]] kind source hold
  if {$kind eq "none"} {
    lappend broken "[$inst getName] (from $source)"
    continue
  }
  if {$kind eq "port"} {
    set class "from a scan input port"
    dict set source_of [$inst getName] "port $source"
  } else {
    lassign [clocking $source] source_leaf source_gate source_root
    lassign [clocking $inst] leaf gate root
    if {$source_leaf eq $leaf} {
      set class "same leaf"
    } elseif {$source_gate eq $gate} {
      set class "other leaf, same gate"
    } elseif {$source_root eq $root} {
      set class "other gate, same clock"
    } else {
      set class "other clock"
    }
    dict set source_of [$inst getName] "$kind [$source getName]"
  }
  incr links($class)
  if {$hold} {
    incr padded($class)
    incr buffers($class) $hold
  }
}
if {[llength $broken]} {
  error "scan links: [llength $broken] scan inputs outside a chain, such as [join [lrange $broken 0 4] {, }]"
}
if {![dict size $source_of]} {
  error "scan links: no scan registers"
}

# chains from each scan output back to a scan input or a block
set chain_lines {}
set on_chains 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan links: scan_out\[$chain\] is missing or open"
  }
  lassign [link_source [$port getNet]] kind source hold
  set length 0
  set seen {}
  while {$kind eq "flop"} {
    set name [$source getName]
    if {[dict exists $seen $name]} {
      error "scan links: chain $chain runs in a loop through $name"
    }
    dict set seen $name 1
    incr length
    lassign [link_source [[$source findITerm SI] getNet]] kind source hold
  }
  if {$kind eq "port"} {
    set head $source
  } elseif {$kind eq "block"} {
    set head "block [$source getName]"
  } else {
    error "scan links: chain $chain starts at $source, not at a scan input or a block"
  }
  incr on_chains $length
  lappend chain_lines [format "  %5d %6d   %s" $chain $length $head]
}
if {$on_chains != [dict size $source_of]} {
  error "scan links: $on_chains of [dict size $source_of] scan registers on the chains from the scan outputs"
}

set total 0
set total_padded 0
set total_buffers 0
set file [open $::env(SCAN_LINK_REPORT) w]
puts $file "scan links of [file rootname [file tail $::env(LAYOUT_INPUT)]]: [dict size $source_of]"
puts $file [format "  %-26s %7s %8s %8s" class links padded buffers]
foreach class $classes {
  puts $file [format "  %-26s %7d %8d %8d" $class $links($class) $padded($class) $buffers($class)]
  incr total $links($class)
  incr total_padded $padded($class)
  incr total_buffers $buffers($class)
}
puts $file [format "  %-26s %7d %8d %8d" total $total $total_padded $total_buffers]
puts $file "chains, top registers and head"
puts $file [join $chain_lines \n]
close $file
