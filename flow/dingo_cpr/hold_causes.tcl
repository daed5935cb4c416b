foreach name {HOLD_DEF HOLD_SPEF HOLD_POWER HOLD_SIGNOFF_REPORT} {
  if {![file isfile $::env($name)]} {
    error "hold causes: $name $::env($name) is missing"
  }
}
if {![string is double -strict $::env(HOLD_TILE_INSERTION)]} {
  error "hold causes: no mean clock arrival of the tile at the fast corner"
}
foreach def $::env(HOLD_STAGE_DEFS) {
  if {![file isfile $def]} {
    error "hold causes: stage database $def is missing"
  }
}

# the layout is read from its DEF and without the layout hook, since the database and the hook carry timing settings
# of the layout tool's own; so it is timed on plain tables, as the sign-off command times it
define_corners fast
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

# a whole extraction leaves only the drivers without a load unannotated (153 on the routed top), so a cut or
# mismatched file stops here
sta::with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "hold causes: no annotation count for $::env(HOLD_SPEF)"
}
if {$unannotated > 1000 || $partial > 0} {
  error "hold causes: $::env(HOLD_SPEF) leaves $unannotated drivers unannotated and $partial in part"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set reports $::env(LAYOUT_REPORTS)
file mkdir $reports
# sign-off's bar, whatever margin the repairs aim at
set hold_margin 0.0

# hold buffers of each stage database, by name and master
proc stage_buffers {def} {
  set file [open $def]
  set text [read $file]
  close $file
  set found [dict create]
  foreach {line name master} [regexp -all -line -inline {^\s*-\s+(hold[0-9]+)\s+(\S+)} $text] {
    dict set found $name $master
  }
  return $found
}

set stages {}
set stage_lists [dict create]
foreach def $::env(HOLD_STAGE_DEFS) {
  set stage [file rootname [file tail $def]]
  lappend stages $stage
  dict set stage_lists $stage [stage_buffers $def]
}

set final [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    error "hold causes: $name is a [$master getName], not a buffer"
  }
  dict set final $name [$master getName]
  dict set area $name [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {![dict size $final]} {
  error "hold causes: no hold buffer in $::env(HOLD_DEF)"
}

# stage that added each buffer, and what later stages did to it
set added [dict create]
set previous {}
set stage_lines {}
foreach stage $stages {
  set list [dict get $stage_lists $stage]
  set new 0
  dict for {name master} $list {
    if {![dict exists $added $name]} {
      dict set added $name $stage
      incr new
    }
  }
  set removed 0
  foreach name $previous {
    if {![dict exists $list $name]} {
      incr removed
    }
  }
  set previous [dict keys $list]
  lappend stage_lines [format "  %-16s %6d in the database, %6d new, %4d of the earlier ones gone" $stage [dict size $list] $new $removed]
}
set late 0
dict for {name master} $final {
  if {![dict exists $added $name]} {
    dict set added $name final
    incr late
  }
}
lappend stage_lines [format "  %-16s %6d in the database, %6d new" final [dict size $final] $late]

set resized [dict create]
set gone [dict create]
dict for {name stage} $added {
  if {$stage eq "final"} continue
  if {![dict exists $final $name]} {
    dict incr gone $stage
  } elseif {[dict get $stage_lists $stage $name] ne [dict get $final $name]} {
    dict incr resized $stage
  }
}

# workload power of each instance, from the sign-off command's table
set power [dict create]
set own_power 0.0
set file [open $::env(HOLD_POWER)]
gets $file header
if {[lindex [split $header \t] end] ne "total_w"} {
  error "hold causes: $::env(HOLD_POWER) has no total_w column"
}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {$cell eq $::env(TILE_MASTER) || $cell eq $::env(SRAM_MASTER)} continue
  set own_power [expr {$own_power + $total}]
  if {[dict exists $final $name]} {
    dict set power $name $total
  }
}
close $file
if {[dict size $power] != [dict size $final]} {
  error "hold causes: [expr {[dict size $final] - [dict size $power]}] hold buffers have no power in $::env(HOLD_POWER)"
}
set file [open $::env(HOLD_SIGNOFF_REPORT)]
set text [read $file]
close $file
if {![regexp {"power_mw":\s*([0-9.]+)} $text -> total_power]} {
  error "hold causes: no power_mw in $::env(HOLD_SIGNOFF_REPORT)"
}

# an endpoint by name, a pin or an output port
proc endpoint {name} {
  expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}
}

proc quantiles {values} {
  set sorted [lsort -real $values]
  set last [expr {[llength $sorted] - 1}]
  lmap share {0 0.1 0.5 0.9 1} { format %.1f [lindex $sorted [expr {int(round($share * $last))}]] }
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# ends of a path: port, tile, SRAM, register or other cell
proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq $::env(TILE_MASTER)} {
    return tile
  }
  if {$master eq $::env(SRAM_MASTER)} {
    return sram
  }
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    return register
  }
  return cell
}

# path groups, first match wins
set groups {
  ports         "from an input port or to an output port"
  sram          "from or to an SRAM pin"
  tile_to_top   "from a tile output pin to a top register (selection, scan out of the tiles)"
  top_to_tile   "from a top register to a tile input pin (broadcast, scan into the tiles)"
  scan          "from a top register to the scan input of a top register"
  regfile       "axi_clk at either end, top registers (register file and the core around it)"
  estimator     "core_clk, a register of u_freq_estimator at either end"
  other         "every other path between top registers"
  untimed       "no hold check through the buffer"
}

proc classify {start end start_clock end_clock} {
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set end_pin [lindex [split [get_full_name $end] /] end]
  if {$start_kind eq "port" || $end_kind eq "port"} {
    return ports
  }
  if {$start_kind eq "sram" || $end_kind eq "sram"} {
    return sram
  }
  if {$start_kind eq "tile"} {
    return tile_to_top
  }
  if {$end_kind eq "tile"} {
    return top_to_tile
  }
  if {$end_pin eq "SI"} {
    return scan
  }
  if {"axi_clk" in [list $start_clock $end_clock]} {
    return regfile
  }
  if {[string match u_freq_estimator.* [get_full_name $start]] || [string match u_freq_estimator.* [get_full_name $end]]} {
    return estimator
  }
  return other
}

# leaf net of the clock at a register, empty for other cells
proc clock_leaf {pin} {
  if {[pin_kind $pin] ne "register"} {
    return ""
  }
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  get_full_name [get_nets -of_objects $clock_pin]
}

# the worst of several path ends, over every path group
proc worst_end {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# worst hold path through each buffer
set path_of [dict create]
set paths [dict create]
foreach name [lsort [dict keys $final]] {
  set path_end [worst_end [find_timing_paths -path_delay min -through [get_pins $name/Y]]]
  if {$path_end eq ""} {
    dict set path_of $name untimed
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set key "[get_full_name $start] [get_full_name $end]"
  dict set path_of $name $key
  if {[dict exists $paths $key]} {
    set record [dict get $paths $key]
    dict lappend record buffers $name
    dict set paths $key $record
    continue
  }
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  set group [classify $start $end $start_clock $end_clock]
  set direction [expr {$group eq "regfile" ? "$start_clock to $end_clock" : ""}]
  if {$group eq "ports"} {
    set module [regsub {\[[0-9]+\]$} [get_full_name [expr {[pin_kind $start] eq "port" ? $start : $end}]] {}]
  } else {
    set module [lindex [split [get_full_name $end] .] 0]
  }
  set leaf [clock_leaf $start]
  set same_leaf [expr {$leaf ne "" && $leaf eq [clock_leaf $end]}]
  dict set paths $key [dict create through $name group $group direction $direction end [get_full_name $end] \
    module $module same_leaf $same_leaf buffers [list $name]]
}

# terms of a hold check from a full report: clock insertions, pessimism removed, uncertainty, hold time,
# and the data path with the hold buffers' own stages apart (the wire into each buffer goes with it)
proc hold_terms {through end} {
  sta::with_output_to_variable text {
    report_checks -path_delay min -through [get_pins $through/Y] -to [endpoint $end] -format full -digits 3
  }
  set terms [dict create launch {} capture {} crpr 0.0 uncertainty 0.0 hold 0.0 buffers 0.0 arrival {} slack {} count 0]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      dict set terms [expr {[dict get $terms launch] eq "" ? "launch" : "capture"}] $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set terms crpr $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
      dict set terms uncertainty $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> value]} {
      dict set terms hold $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+hold[0-9]+/} $line -> value]} {
      dict set terms buffers [expr {[dict get $terms buffers] + $value}]
      dict incr terms count
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value] && [dict get $terms arrival] eq ""} {
      dict set terms arrival $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set terms slack $value
    }
  }
  foreach key {launch capture arrival slack} {
    if {[dict get $terms $key] eq ""} {
      error "hold causes: no $key in the report through $through"
    }
  }
  dict set terms data [expr {[dict get $terms arrival] - [dict get $terms launch]}]
  dict set terms text $text
  return $terms
}

set keys [dict keys $paths]
foreach key $keys {
  dict set paths $key derated [hold_terms [dict get $paths $key through] [dict get $paths $key end]]
}

# least slack at an endpoint over its ten worst paths, each without the buffers that the given stages added
proc unpadded_slack {end stages} {
  set least ""
  foreach path_end [find_timing_paths -path_delay min -to [endpoint $end] -endpoint_path_count 10 -group_path_count 10] {
    set late 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set arrival [get_property $point arrival]
      set owner [lindex [split [get_full_name [get_property $point pin]] /] 0]
      if {$previous ne "" && [dict exists $::added $owner] && [dict get $::added $owner] in $stages} {
        set late [expr {$late + $arrival - $previous}]
      }
      set previous $arrival
    }
    set slack [expr {[get_property $path_end slack] - $late}]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# endpoints padded by each repair, with their sign-off slack before it, for the timing of its own stage
set padded_lines {}
foreach stage [lrange $stages 1 end] {
  set ends [dict create]
  dict for {name added_at} $added {
    if {$added_at ne $stage || [dict get $path_of $name] eq "untimed"} continue
    dict set ends [dict get $paths [dict get $path_of $name] end] 1
  }
  set later [lrange $stages [lsearch $stages $stage] end]
  set met 0
  set slacks {}
  set file [open [format $::env(HOLD_PADDED_ENDS) $stage] w]
  foreach end [dict keys $ends] {
    set slack [unpadded_slack $end $later]
    lappend slacks $slack
    if {$slack >= $hold_margin} {
      incr met
    }
    puts $file [format "%s %.3f" $end $slack]
  }
  close $file
  lappend padded_lines [format "  %-16s %5d endpoints, %5d meet hold without the buffers of this stage and later ones;" \
    $stage [dict size $ends] $met]
  if {[llength $slacks]} {
    lappend padded_lines "                   their slack then, ps: least, 10%, median, 90%, most [join [quantiles $slacks] {, }]"
  }
}

unset_timing_derate
foreach key $keys {
  dict set paths $key nominal [hold_terms [dict get $paths $key through] [dict get $paths $key end]]
}

# a tile's timing view starts its outputs at its clock pin, so its own tree, by its mean arrival, is moved
# from the data path to the launch clock, derate and all
set tile_insertion [expr {double($::env(HOLD_TILE_INSERTION))}]

# each check split: derates applied to the clock paths and to the data path apart, with the hold buffers taken out
proc split_terms {record} {
  set derated [dict get $record derated]
  set nominal [dict get $record nominal]
  set inside [expr {[dict get $record group] eq "tile_to_top" ? $::tile_insertion : 0.0}]
  set launch [expr {[dict get $nominal launch] + $inside}]
  set capture [dict get $nominal capture]
  set clock_derate [expr {([dict get $derated launch] + $inside - $launch) - ([dict get $derated capture] - $capture)}]
  set data [expr {[dict get $nominal data] - [dict get $nominal buffers] - $inside}]
  set data_derate [expr {([dict get $derated data] - [dict get $derated buffers] - $inside) - $data}]
  set with_buffers [dict get $derated slack]
  set without [expr {$with_buffers - [dict get $derated buffers]}]
  set sum [expr {$launch - $capture + $clock_derate - [dict get $derated crpr] - [dict get $derated uncertainty] \
    - [dict get $derated hold] + $data + $data_derate}]
  if {abs($sum - $without) > 0.05} {
    error [format "hold causes: terms add up to %.3f, the report to %.3f, through %s" $sum $without [dict get $record through]]
  }
  dict create launch $launch capture $capture skew [expr {$launch - $capture}] clock_derate $clock_derate \
    crpr [expr {0.0 - [dict get $derated crpr]}] uncertainty [expr {0.0 - [dict get $derated uncertainty]}] \
    hold [expr {0.0 - [dict get $derated hold]}] data $data data_derate $data_derate \
    padding [dict get $derated buffers] count [dict get $derated count] with $with_buffers without $without
}

# figures by group
set group_names [dict keys $groups]
foreach group $group_names {
  set count($group) 0
  set group_area($group) 0.0
  set group_power($group) 0.0
  set group_paths($group) {}
  foreach stage [concat $stages final] {
    set by_stage($group,$stage) 0
  }
}
foreach name [dict keys $final] {
  set key [dict get $path_of $name]
  set group [expr {$key eq "untimed" ? "untimed" : [dict get $paths $key group]}]
  incr count($group)
  incr by_stage($group,[dict get $added $name])
  set group_area($group) [expr {$group_area($group) + [dict get $area $name]}]
  set group_power($group) [expr {$group_power($group) + [dict get $power $name]}]
}
dict for {key record} $paths {
  dict set paths $key terms [split_terms $record]
  lappend group_paths([dict get $record group]) $key
}
set total 0
foreach group $group_names {
  incr total $count($group)
}
if {$total != [dict size $final]} {
  error "hold causes: $total buffers in the groups against [dict size $final] in the layout"
}

set lines {}
lappend lines "hold buffers: [dict size $final] (name hold<n>, a BUF master), [dict size $paths] paths"
lappend lines "by stage"
foreach line $stage_lines {
  lappend lines $line
}
foreach stage $stages {
  if {[dict exists $gone $stage] || [dict exists $resized $stage]} {
    lappend lines [format "  added at %-16s removed later %4d, another size at the end %4d" $stage \
      [expr {[dict exists $gone $stage] ? [dict get $gone $stage] : 0}] \
      [expr {[dict exists $resized $stage] ? [dict get $resized $stage] : 0}]]
  }
}
set masters [dict create]
dict for {name master} $final {
  dict incr masters $master
}
lappend lines "by master at the end: [join [lmap {master number} [lsort -stride 2 $masters] {format "%s %d" $master $number}] {, }]"
foreach stage [lrange $stages 1 end] {
  set stage_area 0.0
  set stage_power 0.0
  dict for {name added_at} $added {
    if {$added_at ne $stage} continue
    set stage_area [expr {$stage_area + [dict get $area $name]}]
    set stage_power [expr {$stage_power + [dict get $power $name]}]
  }
  lappend lines [format "  added at %-16s %8.2f um2, %7.1f uW on the workload" $stage $stage_area [expr {$stage_power * 1e6}]]
}

lappend lines ""
lappend lines [format "power: top %.3f mW on the workload (sign-off), own cells %.3f mW (tiles and SRAMs aside)" \
  $total_power [expr {$own_power * 1e3}]]
lappend lines [format "%-12s %7s %6s %7s %7s %9s %8s %7s %7s" group buffers paths "tree" "routing" "area um2" uW "% own" "% top"]
foreach group $group_names {
  lappend lines [format "%-12s %7d %6d %7d %7d %9.2f %8.1f %7.2f %7.3f" $group $count($group) \
    [llength $group_paths($group)] $by_stage($group,[lindex $stages 1]) $by_stage($group,[lindex $stages 2]) \
    $group_area($group) [expr {$group_power($group) * 1e6}] [expr {100.0 * $group_power($group) / $own_power}] \
    [expr {100.0 * $group_power($group) * 1e3 / $total_power}]]
}
set all_area 0.0
set all_power 0.0
foreach group $group_names {
  set all_area [expr {$all_area + $group_area($group)}]
  set all_power [expr {$all_power + $group_power($group)}]
}
lappend lines [format "%-12s %7d %6d %7d %7d %9.2f %8.1f %7.2f %7.3f" all [dict size $final] [dict size $paths] \
  [llength [lmap {name stage} $added {expr {$stage eq [lindex $stages 1] ? 1 : [continue]}}]] \
  [llength [lmap {name stage} $added {expr {$stage eq [lindex $stages 2] ? 1 : [continue]}}]] \
  $all_area [expr {$all_power * 1e6}] [expr {100.0 * $all_power / $own_power}] [expr {100.0 * $all_power * 1e3 / $total_power}]]
lappend lines "tree, routing: buffers added by the repair after the tree ([lindex $stages 1]) and at global routing ([lindex $stages 2])"
foreach group $group_names {
  lappend lines [format "  %-12s %s" $group [dict get $groups $group]]
}

lappend lines ""
lappend lines "slack at the fast corner, ps, over each group's paths"
lappend lines [format "%-12s %9s %9s %9s %7s %7s %7s %7s %7s %7s" group "padded" "unpadded" "worst" short spare \
  "tree" "routing" "1 leaf" short]
foreach group $group_names {
  set with {}
  set without {}
  set short 0
  set spare 0
  foreach stage $stages {
    set spare_at($stage) 0
  }
  set leaf 0
  set leaf_short 0
  foreach key $group_paths($group) {
    set terms [dict get $paths $key terms]
    lappend with [dict get $terms with]
    lappend without [dict get $terms without]
    set missed [expr {[dict get $terms without] < $hold_margin}]
    incr short $missed
    if {!$missed} {
      incr spare [llength [dict get $paths $key buffers]]
      foreach name [dict get $paths $key buffers] {
        incr spare_at([dict get $added $name])
      }
    }
    if {[dict get $paths $key same_leaf]} {
      incr leaf
      incr leaf_short $missed
    }
  }
  set worst [expr {[llength $without] ? [tcl::mathfunc::min {*}$without] : 0.0}]
  lappend lines [format "%-12s %9.1f %9.1f %9.1f %7d %7d %7d %7d %7d %7d" $group [median $with] [median $without] $worst \
    $short $spare $spare_at([lindex $stages 1]) $spare_at([lindex $stages 2]) $leaf $leaf_short]
}
lappend lines "padded, unpadded: medians with and without the path's hold buffers; worst: the least unpadded; short: paths"
lappend lines "that miss hold without their buffers; spare: buffers on paths that meet hold without any, by the stage that added"
lappend lines "them; 1 leaf: paths whose two registers hang on one clock net, and how many of them are short"

# register file paths by direction
set directions [dict create]
dict for {key record} $paths {
  if {[dict get $record group] ne "regfile"} continue
  set direction [dict get $record direction]
  dict incr directions "$direction, paths"
  dict incr directions "$direction, buffers" [llength [dict get $record buffers]]
  dict incr directions "$direction, short" [expr {[dict get $record terms without] < $hold_margin}]
}
lappend lines ""
lappend lines "register file by direction"
foreach {direction number} [lsort -stride 2 $directions] {
  lappend lines [format "  %-30s %6d" $direction $number]
}

# where each group ends: module of the endpoint, or the port
lappend lines ""
lappend lines "buffers and short paths by the module of the endpoint (ports: by port), largest five of each group"
foreach group $group_names {
  set modules [dict create]
  set short [dict create]
  foreach key $group_paths($group) {
    set module [dict get $paths $key module]
    dict incr modules $module [llength [dict get $paths $key buffers]]
    dict incr short $module [expr {[dict get $paths $key terms without] < $hold_margin}]
  }
  set ranked [lrange [lsort -stride 2 -index 1 -integer -decreasing $modules] 0 9]
  lappend lines [format "  %-12s %s" $group [join [lmap {module number} $ranked {
    format "%s %d (%d)" $module $number [dict get $short $module]
  }] {, }]]
}

# terms of each group, median over its paths, and the typical path: the one with the group's median padding
set term_names {launch capture skew clock_derate crpr uncertainty hold data data_derate without padding with}
lappend lines ""
lappend lines "hold terms at the fast corner, ps: median over each group's paths, then its typical path"
lappend lines [format "%-22s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" "" launch capture skew \
  "clk ocv" crpr uncert "hold t" data "data ocv" unpadded padding slack]
set typical_text {}
foreach group $group_names {
  if {![llength $group_paths($group)]} continue
  set medians {}
  foreach term $term_names {
    lappend medians [median [lmap key $group_paths($group) {dict get $paths $key terms $term}]]
  }
  lappend lines [format "%-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
    "$group median" {*}$medians]
  set ranked [lsort -real -index 1 [lmap key $group_paths($group) {list $key [dict get $paths $key terms padding]}]]
  set key [lindex $ranked [expr {[llength $ranked] / 2}] 0]
  set terms [dict get $paths $key terms]
  lappend lines [format "%-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
    "$group typical" {*}[lmap term $term_names {dict get $terms $term}]]
  lappend lines "  $key, [dict get $terms count] buffer stages"
  lappend typical_text "$group, typical path, derated" [dict get $paths $key derated text]
  lappend typical_text "$group, typical path, without derates" [dict get $paths $key nominal text]
}
lappend lines "launch and capture: clock insertion without derates; skew: their difference; clk ocv: the derates on both"
lappend lines "clock paths; crpr: common path credited; data: clock to output, wires and logic without derates and without"
lappend lines "the hold buffers; unpadded: the sum, the slack without the buffers; padding: the buffers' own stages"

lappend lines ""
lappend lines "endpoints padded by each repair (on the worst paths through its buffers), at sign-off"
foreach line $padded_lines {
  lappend lines $line
}

set file [open $::env(HOLD_CAUSE_REPORT) w]
puts $file [join $lines \n]
close $file
set file [open [file rootname $::env(HOLD_CAUSE_REPORT)].paths.rpt w]
foreach {title text} $typical_text {
  puts $file "$title\n$text"
}
close $file
puts [join $lines \n]
