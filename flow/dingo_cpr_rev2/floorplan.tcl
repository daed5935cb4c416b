# release 1.3's floorplan: outline, macros, channels, taps and a first placement of the pins
source $::env(FLOORPLAN_BASE)

# every signal pin back at release 1.3's place, fixed, so that the abstract stays the same
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set file [open $::env(PIN_FILE)]
set listed {}
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 6} {
    error "floorplan: unreadable line in $::env(PIN_FILE): $line"
  }
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: $::env(PIN_FILE) names $name, which the design does not have"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "floorplan: $::env(PIN_FILE) gives $name the layer $layer_name, which the technology does not have"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
  $bpin setPlacementStatus LOCKED
  lappend listed $name
}
close $file

set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "floorplan: $::env(PIN_FILE) leaves out [llength $missing] pins, such as [lrange $missing 0 4]"
}
puts "floorplan: [llength $listed] pins fixed from $::env(PIN_FILE)"

save_stage
