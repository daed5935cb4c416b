# hold buffers by the endpoints they feed and by place
source flow/scripts/load.tcl

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# the first pin behind a buffer that is not another buffer
proc endpoint {inst} {
  set current $inst
  while {1} {
    set next {}
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[string match hold* [[$load getInst] getName]] || ([string match BUF* [$master getName]] && ![$master isBlock])} {
          set next [$load getInst]
        } else {
          return $load
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        return port
      }
    }
    if {$next eq ""} {
      return none
    }
    set current $next
  }
}

set tile_height [um [[[ord::get_db] findMaster $::env(TILE_MASTER)] getHeight]]
set die_top [um [[$block getDieArea] yMax]]
set kinds [dict create]
set places [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set load [endpoint $inst]
  if {$load in {port none}} {
    set kind $load
  } else {
    set master [[$load getInst] getMaster]
    set pin [[$load getMTerm] getName]
    if {[$master isBlock]} {
      set kind "[$master getName] pin"
    } elseif {[$master isSequential] && $pin eq "SI"} {
      set kind "scan input of a register"
    } elseif {[$master isSequential] && $pin eq "D"} {
      set kind "data input of a register"
    } elseif {[$master isSequential]} {
      set kind "register pin $pin"
    } else {
      set kind "logic"
    }
  }
  dict incr kinds $kind
  lassign [$inst getLocation] x y
  set band [expr {[um $y] < $tile_height ? "south channels" : ([um $y] > $die_top - $tile_height ? "north channels" : "spine")}]
  dict incr places [format "%s, x %3d to %3d um" $band [expr {int([um $x] / 82.512) * 82}] [expr {(int([um $x] / 82.512) + 1) * 82}]]
}

set file [open $::env(HOLD_BUFFER_REPORT) w]
puts $file "hold buffers: $total"
puts $file "by the pin they feed"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts $file [format "  %-40s %6d" $kind $count]
}
puts $file "by place"
foreach {place count} [lsort -stride 2 -index 0 $places] {
  puts $file [format "  %-40s %6d" $place $count]
}
close $file
