# every port that switches keeps a buffer between it and the logic, which a repair's buffer removal can take away;
# the new buffer stands at the cell that the port meets
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {![string match BUF* [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set anchor [lindex [$net getITerms] 0]
  lassign [[$anchor getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] -location $location \
    -buffer_name port_buffer -net_name port_buffer
  lappend restored [$bterm getName]
}
puts "port buffers: [llength $restored] restored [lrange $restored 0 9]"
