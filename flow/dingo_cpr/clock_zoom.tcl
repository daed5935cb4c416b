# highlights are drawn only by the window, which runs offscreen and stays open after an error, so errors exit
if {![gui::enabled]} {
  puts stderr "clock zoom: run openroad with -gui"
  exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# the grid hides the cells
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
}
gui::set_display_controls "Instances/Physical/*" visible false

# the axi_clk delay chain, and the two ends of the least hold path with the path's nets
set chain 0
foreach inst [$block getInsts] {
  if {[string match axi_clk_delay* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr chain
  }
}
if {!$chain} {
  puts stderr "clock zoom: no axi_clk delay chain in $::env(LAYOUT_DEF)"
  exit 1
}
foreach {name pin} [list $::env(CLOCK_ZOOM_START) QN $::env(CLOCK_ZOOM_END) D] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "clock zoom: $name is not in $::env(LAYOUT_DEF)"
    exit 1
  }
  gui::highlight_inst $name 1
  gui::highlight_net [[[$inst findITerm $pin] getNet] getName] 1
}

save_image -area $::env(CLOCK_ZOOM_AREA) -resolution 0.1 $::env(CLOCK_ZOOM_IMAGE)
puts [format "clock zoom: %d chain buffers, area %s um, %s" $chain $::env(CLOCK_ZOOM_AREA) $::env(CLOCK_ZOOM_IMAGE)]
exit
