source flow/scripts/load.tcl
source flow/scripts/backend.tcl

set corner $::env(CORNERS)
array set tile_insertion $::env(TILE_INSERTION)

estimate_parasitics -placement
time_with_tree
estimate_parasitics -placement

# arrivals without derates, so that the tile's insertion delay adds to them as measured in the tile
unset_timing_derate

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc spread {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no clock arrival at [llength $pins] pins"
  }
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  list [lindex $times 0] [expr {$sum / [llength $times]}] [lindex $times end] [llength $times]
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  error "[get_full_name $inst] has no clock pin"
}

proc is_macro {inst} {
  expr {[get_property $inst ref_name] in [list $::env(TILE_MASTER) $::env(SRAM_MASTER)]}
}

set lines [list [format "clock arrivals at the %s corner, in ps, without derates" $corner]]
lappend lines [format "%-34s %8s %8s %8s %6s" group min mean max pins]
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![is_macro [get_cells -of_objects $pin]]} {
    lappend register_pins $pin
  }
}
set groups [list \
  "core_clk registers" $register_pins \
  "axi_clk registers" [all_registers -clock axi_clk -clock_pins] \
  "SRAM clock pins" [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] -filter "is_clock"] \
  "tile clock pins" [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(TILE_MASTER)"] -filter "is_clock"]]
foreach {name pins} $groups {
  lappend lines [format "%-34s %8.1f %8.1f %8.1f %6d" $name {*}[spread $pins]]
}

# the tile's registers against the top's registers that drive its inputs or take its outputs
lappend lines ""
lappend lines [format "tile registers at the tile's insertion of %.1f ps, against the top's registers at its pins" $tile_insertion($corner)]
lappend lines [format "%-34s %8s %8s %8s %8s" tile tile "top min" "top max" "worst"]
set worst_boundary 0.0
set tiles {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(TILE_MASTER)"] {
  lappend tiles [get_full_name $cell]
}
foreach tile [lsort -dictionary $tiles] {
  set inputs [get_pins -of_objects [get_cells $tile] -filter "direction == input && !is_clock"]
  set outputs [get_pins -of_objects [get_cells $tile] -filter "direction == output"]
  set neighbours {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && ![is_macro [get_cells -of_objects $pin]]} {
      lappend neighbours $pin
    }
  }
  foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
    if {[get_full_name $cell] ne "" && [get_property $cell is_sequential] && ![is_macro $cell]} {
      lappend neighbours [clock_pin $cell]
    }
  }
  set tile_time [expr {[arrival [clock_pin [get_cells $tile]]] + $tile_insertion($corner)}]
  lassign [spread $neighbours] low mean high
  set worst [expr {max(abs($tile_time - $low), abs($tile_time - $high))}]
  set worst_boundary [expr {max($worst_boundary, $worst)}]
  lappend lines [format "%-34s %8.1f %8.1f %8.1f %8.1f" $tile $tile_time $low $high $worst]
}
lappend lines [format "largest skew across the tile boundary: %.1f ps" $worst_boundary]

set lines [join $lines \n]
puts $lines
set file [open $::env(CLOCK_SKEW_REPORT) w]
puts $file $lines
close $file
