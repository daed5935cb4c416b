# worst setup at the slow corner and hold at the fast one between and within the two clocks, on the sign-off
# extraction and plain tables
foreach name {HOLD_DEF HOLD_SPEF} {
  if {![file isfile $::env($name)]} {
    error "clock pairs: $name $::env($name) is missing"
  }
}
define_corners slow fast
foreach corner {slow fast} {
  set kind [string toupper $corner]
  foreach lib [concat $::env(${kind}_LIB_FILES) $::env(${kind}_MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set lines [list [format "%-22s %9s %8s %9s %8s   %s" "from -> to" "setup SS" "missed" "hold FF" "missed" "worst setup path"]]
foreach {from to} {axi_clk core_clk core_clk axi_clk axi_clk axi_clk} {
  set row {}
  set worst_path ""
  foreach {delay corner} {max slow min fast} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "clock pairs: no $delay path from $from to $to"
    }
    set slacks [lmap path_end $ends { get_property $path_end slack }]
    set missed [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
    lappend row [format "%9.1f %8d" [tcl::mathfunc::min {*}$slacks] $missed]
    if {$delay eq "max"} {
      set first [lindex $ends 0]
      set worst_path "[get_full_name [get_property $first startpoint]] -> [get_full_name [get_property $first endpoint]]"
    }
  }
  lappend lines [format "%-22s %s %s   %s" "$from -> $to" {*}$row $worst_path]
}
set file [open $::env(CLOCK_PAIRS_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
