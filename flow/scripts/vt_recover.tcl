# cells on the fastest threshold with setup slack to spare go to the low threshold, most slack first, in batches, and a
# batch that takes the worst setup slack below the margin is taken back
proc area_share {pattern} {
  set share 0.0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $area}]
    if {[string match $pattern [$master getName]]} {
      set share [expr {$share + $area}]
    }
  }
  expr {100.0 * $share / $total}
}

proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

set target $::env(VT_SHARE_TARGET)
set margin $::env(VT_RECOVER_MARGIN)
set batch 200
set swapped 0
set start [area_share *_SL]
while {[area_share *_SL] > $target} {
  set ranked {}
  foreach inst [get_cells -filter "ref_name =~ *_SL"] {
    set low [regsub {_SL$} [get_property $inst ref_name] _L]
    if {![llength [get_lib_cells -quiet */$low]]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value < $slack} {
        set slack $value
      }
    }
    if {$slack < 1e8 && $slack > $margin} {
      lappend ranked [list $slack [get_full_name $inst] $low]
    }
  }
  set chosen [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$batch - 1}]]
  if {![llength $chosen]} break
  set undo {}
  foreach entry $chosen {
    lassign $entry slack name low
    lappend undo [list $name [get_property [get_cells $name] ref_name]]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$low] 0]
  }
  estimate_parasitics -placement
  if {[worst_setup] < $margin} {
    foreach entry $undo {
      lassign $entry name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    estimate_parasitics -placement
    if {$batch == 1} break
    set batch [expr {max(1, $batch / 4)}]
    continue
  }
  incr swapped [llength $chosen]
}
puts [format "threshold recovery: %d cells from SLVT to LVT, SLVT %.1f%% to %.1f%% of the cell area, worst setup %.1f ps" \
  $swapped $start [area_share *_SL] [worst_setup]]
