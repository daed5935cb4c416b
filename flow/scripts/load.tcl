define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set kind [string toupper $corner]
  foreach lib [concat $::env(${kind}_LIB_FILES) $::env(${kind}_MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}

if {[string match *.odb $::env(LAYOUT_INPUT)]} {
  read_db $::env(LAYOUT_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(LAYOUT_INPUT)
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}

# supplies, also of the cells that later stages add
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# untimed endpoints, unclocked registers and loops; asynchronous inputs have only a max delay into their synchronizers
proc check_constraints {} {
  set report $::env(LAYOUT_REPORTS)/[file tail $::env(LAYOUT_OUTPUT)].check_setup.rpt
  check_setup -verbose > $report
  set allowed {}
  foreach port $::env(ASYNC_INPUTS) {
    lappend allowed $port
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
      lappend allowed [get_full_name $pin]
    }
  }
  set faults {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "  *" $line] && [string trim $line] ni $allowed} {
      lappend faults [string trim $line]
    }
  }
  close $file
  if {[llength $faults]} {
    error "check_setup: [llength $faults] objects unconstrained, unclocked or in loops, such as [lrange $faults 0 4]"
  }
}

# hardened blocks and SRAMs: fixed, inside the die, on the grid, pins on track, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set off_track {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name leaves the die"
    }
    foreach other $placed {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend placed [list $name $box]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL"} continue
        if {[$layer getDirection] eq "VERTICAL"} {
          set axis X
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        } else {
          set axis Y
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        }
        set on_track 0
        for {set pattern 0} {$pattern < [$tracks getNumGridPatterns$axis]} {incr pattern} {
          lassign [$tracks getGridPattern$axis $pattern] origin count step
          if {($centre - $origin) % $step == 0} {
            set on_track 1
          }
        }
        if {!$on_track} {
          lappend off_track "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
  set faults [concat $faults $off_track]
  if {[llength $faults]} {
    error "illegal macros: [llength $faults] faults, [join [lrange $faults 0 9] {; }]"
  }
  puts "macros: [llength $placed] placed legally"
}

# every supply pin on its net before the database is written
proc save_stage {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "unconnected supply pins: [llength $open], [join [lrange $open 0 9] { }]"
  }
  write_db $::env(LAYOUT_OUTPUT).odb
  write_def $::env(LAYOUT_OUTPUT).def
}
