source flow/scripts/load.tcl
source flow/scripts/backend.tcl

# the tiles' clock pins are reached earlier by the insertion delay that their timing views give
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}[run_hook cts_options]
estimate_parasitics -placement

proc mean_arrival {pins {edge arrival_max_rise}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [get_property $pin $edge]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrival at [llength $pins] pins"
  }
  expr {$sum / $count}
}

# core registers that exchange data with the register file, and those of them that it feeds
set axi_pins [all_registers -clock axi_clk -clock_pins]
set core_pins {}
foreach pin [get_fanin -to [all_registers -clock axi_clk -data_pins] -startpoints_only] {
  if {[get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq "core_clk"} {
    lappend core_pins $pin
  }
}
set fed_pins {}
foreach cell [get_fanout -from [all_registers -clock axi_clk -output_pins] -endpoints_only -only_cells] {
  if {[get_full_name $cell] eq "" || ![get_property $cell is_sequential]} continue
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    if {[get_name [get_property $pin clocks]] eq "core_clk"} {
      lappend core_pins $pin
      lappend fed_pins $pin
    }
  }
}
set core_pins [lsort -unique $core_pins]
set fed_pins [lsort -unique $fed_pins]
puts [format "axi_clk registers: %d, core_clk registers beside them: %d, fed by them: %d" \
  [llength $axi_pins] [llength $core_pins] [llength $fed_pins]]

# axi_clk tree delayed at its root by a chain of buffers until, on the early arrivals of the fast corner, its registers
# launch at least the hold margin later than the core registers that they feed; hold of those paths is tight there,
# setup at the slow corner has room, and with no lead the repair pads the parameter latch's inputs up to the margin
proc axi_gaps {} {
  list [expr {[mean_arrival $::fed_pins arrival_min_rise] - [mean_arrival $::axi_pins arrival_min_rise]}] \
    [expr {[mean_arrival $::core_pins] - [mean_arrival $::axi_pins]}]
}
set port [get_ports axi_clk]
set root [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]] 0]
set root_inst [[ord::get_db_block] findInst [get_full_name $root]]
set location [lmap coordinate [$root_inst getLocation] {ord::dbu_to_microns $coordinate}]
lassign [axi_gaps] gap late_gap
set chain 0
while {$gap > -$::env(HOLD_SLACK_MARGIN)} {
  if {$chain == $::env(CTS_DELAY_CHAIN_MAX)} {
    error [format "axi_clk is still %.1f ps ahead of the core registers it feeds after %d buffers" $gap $chain]
  }
  set net [get_nets -of_objects $port]
  insert_buffer -buffer_cell $::env(CTS_DELAY_BUF) -net [get_full_name $net] -location $location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  incr chain
  estimate_parasitics -placement
  lassign [axi_gaps] gap late_gap
}
puts [format "axi_clk delayed by %d buffers: early arrivals %.1f ps from the core registers that it feeds, late ones %.1f ps from those beside it" \
  $chain $gap $late_gap]

source flow/scripts/scan_reorder.tcl
detailed_placement
check_placement

time_with_tree
estimate_parasitics -placement
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

save_stage
