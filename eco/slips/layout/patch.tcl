source flow/scripts/load.tcl
source flow/scripts/backend.tcl

source $::env(ECO_PATCH)/patch.tcl

# inputs of the new cells, but SI and CLK of the new flops, which later stages connect
set block [ord::get_db_block]
set flops {}
set file [open $::env(ECO_PATCH)/added_registers.txt]
foreach line [split [string trim [read $file]] \n] {
  lappend flops [lindex [split $line] 0]
}
close $file

set open {}
set file [open $::env(ECO_PATCH)/added_cells.txt]
foreach line [split [string trim [read $file]] \n] {
  set name [lindex [split $line] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend open "$name is missing"
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[$iterm getNet] ne "NULL"} continue
    if {$name in $flops && $pin in {SI CLK}} continue
    lappend open $name/$pin
  }
}
close $file
if {[llength $open]} {
  error "patch: [llength $open] inputs of new cells unconnected, [join [lrange $open 0 9] { }]"
}
puts "patch: every input of the new cells connected, but SI and CLK of [llength $flops] new flops"

save_stage
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(LAYOUT_OUTPUT).v
