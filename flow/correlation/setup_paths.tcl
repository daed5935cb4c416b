# One reading of setup at the slow corner: full paths to the listed endpoints, and the reading's own worst endpoints.
# The same script runs in the layout tool and in OpenROAD, so that the two timers read the same inputs.

set reading $::env(CORR_READING)
set out [open $::env(CORR_REPORT) w]
fconfigure $out -buffersize 1000000
proc note {args} { puts $::out [join $args \t] }
note reading $reading
source $::env(CORR_READING_TCL)
note timer [expr {[aim_description] ne "none" ? "layout tool" : "openroad"}]

# the flow's own load, or one of its own: libraries of the listed corners, the layout, the mode's constraints
if {$::env(CORR_LOAD) eq "flow"} {
  source flow/scripts/load.tcl
  source flow/scripts/backend.tcl
  if {$::env(CORR_AIM) eq "off"} {
    aim_off
  } elseif {$::env(CORR_AIM) eq "tables"} {
    tables_begin
  }
  time_with_tree
  set corners $::env(CORNERS)
  foreach corner $corners {
    set kind [string toupper $corner]
    foreach lib [concat $::env(${kind}_LIB_FILES) $::env(${kind}_MACRO_LIB_FILES)] {
      note liberty $corner $lib
    }
  }
} else {
  set corners $::env(CORR_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(CORR_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
      note liberty $corner $lib
    }
  }
  if {[string match *.odb $::env(CORR_DESIGN)]} {
    read_db $::env(CORR_DESIGN)
  } else {
    foreach lef $::env(CORR_LEFS) {
      read_lef $lef
    }
    read_def $::env(CORR_DESIGN)
  }
  foreach {name value} $::env(CORR_VARS) {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  foreach sdc $::env(CORR_SDC) {
    source $sdc
  }
  if {$::env(CORR_PROPAGATE) eq "on"} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  if {[info commands sta::set_analysis_type_cmd] ne ""} {
    sta::set_analysis_type_cmd on_chip_variation
  }
  aim_off
}
note corners {*}$corners
note sdc {*}[expr {$::env(CORR_LOAD) eq "flow" ? $::env(SDC_FILE) : $::env(CORR_SDC)}]
note vars {*}[expr {$::env(CORR_LOAD) eq "flow" ? "" : $::env(CORR_VARS)}]
note aim [aim_description]

# slow-corner parasitics only
set slow [lindex $corners 0]
foreach corner $corners {
  if {$corner in {slow SS}} {
    set slow $corner
  }
}
if {[llength $corners] > 1} {
  read_spef -corner $slow $::env(CORR_SPEF)
} else {
  read_spef $::env(CORR_SPEF)
}
note spef $::env(CORR_SPEF)
set scene [expr {[llength $corners] > 1 ? [list -corner $slow] : {}}]

# the constraints as the timer holds them: derates, uncertainty, port delays and their reference pins
set held [file rootname $::env(CORR_REPORT)].sdc
write_sdc -no_timestamp -digits 6 $held
set file [open $held]
foreach line [split [read $file] \n] {
  if {[regexp {^set_timing_derate|^set_clock_uncertainty|^set_propagated_clock|^create_clock} $line]} {
    note held $line
  } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> kind clock pin]} {
    note reference $kind $clock $pin
  }
}
close $file
foreach clock [all_clocks] {
  note clock [get_name $clock] [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
}

# the reading's own worst endpoints, then a full path to each listed one
note worst_begin
report_checks -path_delay max {*}$scene -group_path_count $::env(CORR_WORST) -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 4 > [file rootname $::env(CORR_REPORT)].worst
set file [open [file rootname $::env(CORR_REPORT)].worst]
puts -nonewline $out [read $file]
close $file
note worst_end

set file [open $::env(CORR_ENDPOINTS)]
set ends [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
foreach end $ends {
  note endpoint_begin $end
  set pins [get_pins -quiet $end]
  if {![llength $pins]} {
    set pins [get_ports -quiet $end]
  }
  if {[llength $pins]} {
    report_checks -path_delay max {*}$scene -to $pins -format full_clock_expanded \
      -fields {fanout cap slew input_pins} -digits 4 > [file rootname $::env(CORR_REPORT)].path
    set file [open [file rootname $::env(CORR_REPORT)].path]
    puts -nonewline $out [read $file]
    close $file
  }
  note endpoint_end $end
}
note end
close $out
