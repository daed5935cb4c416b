source flow/checks/flat_load.tcl

set limit $::env(SKEW_LIMIT)
set target $::env(SKEW_TARGET)

# arrivals without derates
unset_timing_derate

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc figures {times} {
  if {![llength $times]} {
    error "a group without pins"
  }
  set times [lsort -real $times]
  set low [lindex $times 0]
  set high [lindex $times end]
  list $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] [llength $times]
}

# sinks by group
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"]
set sram_pins [get_pins -of_objects $srams -filter "is_clock"]
if {[llength $sram_pins] != [llength $srams] || ![llength $srams]} {
  error "[llength $srams] SRAMs with [llength $sram_pins] clock pins"
}
set sram_names [lmap pin $sram_pins {get_full_name $pin}]
array set time {}
set groups [dict create "top core_clk registers" {} "tile registers" {} "SRAM clock pins" {} "axi_clk registers" {}]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  set time($name) [arrival $pin]
  if {$name in $sram_names} {
    dict lappend groups "SRAM clock pins" $name
  } elseif {[in_tile $name]} {
    dict lappend groups "tile registers" $name
  } else {
    dict lappend groups "top core_clk registers" $name
  }
}
foreach pin [all_registers -clock axi_clk -clock_pins] {
  set name [get_full_name $pin]
  set time($name) [arrival $pin]
  dict lappend groups "axi_clk registers" $name
}

set lines [list [format "clock arrivals of %s on extracted parasitics, %s corner, %s mode, in ps, without derates" \
  $::env(DESIGN_NAME) $corner $mode] ""]
lappend lines [format "%-26s %8s %8s %8s %8s %7s" group min mean max spread pins]
set hierarchy {}
dict for {group names} $groups {
  set times [lmap name $names {set time($name)}]
  lappend lines [format "%-26s %8.1f %8.1f %8.1f %8.1f %7d" $group {*}[figures $times]]
  if {$group ne "axi_clk registers"} {
    lappend hierarchy {*}$times
  }
}
lassign [figures $hierarchy] low mean high spread count
lappend lines [format "%-26s %8.1f %8.1f %8.1f %8.1f %7d" "core_clk, all levels" $low $mean $high $spread $count]

# registers on either side of each tile's boundary: the top's that drive its inputs or take its outputs, and its own
lappend lines "" [format "%-20s %8s %8s %8s %8s %8s" tile "tile min" "tile max" "top min" "top max" skew]
set boundary 0.0
set by_name [dict create]
foreach tile $tiles {
  dict set by_name [get_full_name $tile] $tile
}
foreach tile [lsort -dictionary [dict keys $by_name]] {
  set inputs [get_pins -of_objects [dict get $by_name $tile] -filter "direction == input"]
  set outputs [get_pins -of_objects [dict get $by_name $tile] -filter "direction == output"]
  set inside {}
  set outside {}
  foreach pin [get_fanin -to [concat $inputs $outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      set name [get_full_name $pin]
      if {[in_tile $name]} {
        lappend inside $name
      } else {
        lappend outside $name
      }
    }
  }
  foreach pin [get_fanout -from [concat $inputs $outputs] -endpoints_only] {
    if {[get_property $pin is_clock]} continue
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential]} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
      set name [get_full_name $clock_pin]
      if {![info exists time($name)]} continue
      if {[in_tile $name]} {
        lappend inside $name
      } else {
        lappend outside $name
      }
    }
  }
  set inside [lmap name [lsort -unique $inside] {string cat $time($name)}]
  set outside [lmap name [lsort -unique $outside] {string cat $time($name)}]
  if {![llength $inside] || ![llength $outside]} {
    error "$tile: [llength $inside] registers inside and [llength $outside] outside at its boundary"
  }
  lassign [figures $inside] inside_low - inside_high
  lassign [figures $outside] outside_low - outside_high
  set skew [expr {max($inside_high - $outside_low, $outside_high - $inside_low)}]
  set boundary [expr {max($boundary, $skew)}]
  lappend lines [format "%-20s %8.1f %8.1f %8.1f %8.1f %8.1f" $tile $inside_low $inside_high $outside_low $outside_high $skew]
}

lappend lines "" [format "skew across the hierarchy: %.1f ps over all core_clk sinks, %.1f ps across a tile boundary" $spread $boundary]
lappend lines [format "limit %g ps, design target %g ps" $limit $target]
foreach {figure name} [list $spread "over all core_clk sinks" $boundary "across a tile boundary"] {
  if {$figure > $limit} {
    lappend faults [format "%.1f ps %s, over the %g ps limit" $figure $name $limit]
  } elseif {$figure > $target} {
    lappend lines [format "note: %.1f ps %s is within the limit but over the %g ps design target" $figure $name $target]
  }
}
lappend lines "" $annotation
if {[llength $faults]} {
  lappend lines "" {*}[lmap fault $faults {string cat "FAIL  " $fault}] "HIERARCHY SKEW FAIL"
} else {
  lappend lines "" "HIERARCHY SKEW PASS"
}

set lines [join $lines \n]
puts $lines
set file [open $reports/hierarchy_skew.$corner.rpt w]
puts $file $lines
close $file
if {[llength $faults]} {
  error "hierarchy skew: [llength $faults] faults"
}
