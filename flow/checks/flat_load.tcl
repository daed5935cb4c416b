# both levels' final netlists in one design, the tile as a module, at one corner
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set faults {}

define_corners $corner
set kind [string toupper $corner]
foreach lib [concat $::env(${kind}_LIB_FILES) $::env(FLAT_MACRO_LIB_FILES)] {
  read_liberty -corner $corner $lib
}

foreach netlist [list $::env(TILE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}

# the tile linked alone first, where the caller defines tile_alone, since linking the flat design drops its constraints and parasitics
if {[llength [info procs tile_alone]]} {
  link_design $::env(TILE_MASTER)
  read_spef $::env(TILE_SPEF)
  set ::clock_tree_built 1
  tile_alone
}

if {![link_design -hier $::env(DESIGN_NAME) -no_black_boxes]} {
  error "$::env(DESIGN_NAME) has cells that neither the netlists nor the libraries define"
}

set tiles [get_cells -hierarchical -filter "ref_name == $::env(TILE_MASTER)"]
if {![llength $tiles]} {
  error "no $::env(TILE_MASTER) in $::env(TOP_NETLIST)"
}
set tile_prefixes [lmap tile $tiles {string cat [get_full_name $tile] /}]

proc in_tile {name} {
  foreach prefix $::tile_prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

# a SPEF of another design would still read, with every net left out
proc spef_design {path} {
  if {![file exists $path]} {
    error "no parasitics $path"
  }
  set file [open $path]
  set head [read $file 4096]
  close $file
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> design]} {
    error "$path has no *DESIGN line"
  }
  return $design
}

# parasitics: the tile's extraction in every copy, then the top's
foreach {path design} [list $::env(TILE_SPEF) $::env(TILE_MASTER) $::env(TOP_SPEF) $::env(DESIGN_NAME)] {
  if {[spef_design $path] ne $design} {
    error "$path describes [spef_design $path], not $design"
  }
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)

# an unannotated driver counts unless its pin or port drives no load
proc drives_load {name} {
  if {[string first / $name] < 0} {
    set nets [get_nets -of_objects [get_ports $name]]
  } else {
    set nets [get_nets -of_objects [get_pins $name]]
  }
  foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "output"} {
        return 1
      }
    }
  }
  return 0
}

proc check_annotation {report} {
  report_parasitic_annotation -report_unannotated > $report
  set file [open $report]
  set lines [split [string trim [read $file]] \n]
  close $file
  set kind ""
  set counts {}
  set missing {}
  set partial {}
  set idle 0
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind eq "unannotated"} {
      if {[drives_load $name]} {
        lappend missing $name
      } else {
        incr idle
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind eq "partially unannotated"} {
      lappend partial $name
    } elseif {[string trim $line] ne "" && ![regexp {^\[(WARNING|INFO) [A-Z]+-\d+\]} $line]} {
      error "$report: unread line '$line'"
    }
  }
  if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $missing] + $idle
      || [dict get $counts "partially unannotated"] != [llength $partial]} {
    error "$report: counts and listed drivers differ"
  }
  list $missing $partial $idle
}

lassign [check_annotation $reports/annotation.$corner.rpt] unannotated partial unloaded
set annotation [format "parasitics: %d tile copies and the top, %d unannotated drivers with loads, %d in part, %d without loads" \
  [llength $tiles] [llength $unannotated] [llength $partial] $unloaded]
if {[llength $unannotated] || [llength $partial]} {
  lappend faults "[llength $unannotated] unannotated and [llength $partial] partly annotated drivers, such as [lrange [concat $unannotated $partial] 0 4]"
}

# constraints after the tree: port delays follow the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
