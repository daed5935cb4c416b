source flow/scripts/load.tcl
source flow/scripts/backend.tcl

set reports $::env(LAYOUT_REPORTS)
set stage [file tail $::env(LAYOUT_OUTPUT)]

# the routed layout's own extraction, read once; a swap keeps the footprint and the wires, so the timer only updates
time_with_tree
read_spef [file rootname $::env(LAYOUT_INPUT)].spef
tables_begin

proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc worst_hold {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc slvt_area {} {
  set share 0.0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $area}]
    if {[string match *_SL [$master getName]]} {
      set share [expr {$share + $area}]
    }
  }
  expr {100.0 * $share / $total}
}

# cells off the fastest threshold onto the low one, most setup slack first, in batches; a batch that takes the worst
# setup slack below the margin, or adds a slew or capacitance miss, is taken back, and the batch shrinks
# clock cells keep their threshold, so the tree's arrivals and the hold checks that rest on them do not move
set margin $::env(VT_ROUTED_MARGIN)
set start_setup [worst_setup]
set start_hold [worst_hold]
set start_share [slvt_area]
set start_misses [electrical_misses]
if {$start_setup < $margin} {
  puts [format "threshold recovery: worst setup %.1f ps is below the margin of %s ps, nothing swapped" $start_setup $margin]
}
set batch 400
set swapped 0
set tried {}
while {$start_setup >= $margin} {
  set ranked {}
  foreach inst [get_cells -filter "ref_name =~ *_SL"] {
    set name [get_full_name $inst]
    if {[dict exists $tried $name]} continue
    set low [regsub {_SL$} [get_property $inst ref_name] _L]
    if {![llength [get_lib_cells -quiet */$low]]} continue
    set slack 1e9
    set clock 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[get_property $pin is_clock]} {
        set clock 1
      }
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value < $slack} {
        set slack $value
      }
    }
    if {!$clock && $slack < 1e8 && $slack > $margin} {
      lappend ranked [list $slack $name $low]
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
  if {[worst_setup] < $margin || [electrical_misses] > $start_misses} {
    foreach entry $undo {
      lassign $entry name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    if {$batch == 1} {
      dict set tried [lindex $chosen 0 1] 1
      if {[dict size $tried] >= 50} break
      continue
    }
    set batch [expr {max(1, $batch / 4)}]
    continue
  }
  incr swapped [llength $chosen]
}
puts [format "threshold recovery: %d cells from SLVT to LVT, SLVT %.1f%% to %.1f%% of the cell area" \
  $swapped $start_share [slvt_area]]
puts [format "threshold recovery: worst setup %.1f to %.1f ps (margin %s ps), worst hold %.1f to %.1f ps, slew and capacitance misses %d to %d" \
  $start_setup [worst_setup] $margin $start_hold [worst_hold] $start_misses [electrical_misses]]
tables_end

# the swaps change no wire, so the routed extraction stands for this stage too
file copy -force [file rootname $::env(LAYOUT_INPUT)].spef $::env(LAYOUT_OUTPUT).spef
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

save_stage
