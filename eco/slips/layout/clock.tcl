source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source eco/slips/layout/eco.tcl

set block [ord::get_db_block]
set registers [eco_new_registers]

foreach register $registers {
  set inst [lindex $register 0]
  if {[[$inst findITerm CLK] getNet] ne "NULL"} {
    error "eco clock: [$inst getName] is already clocked"
  }
}

# the tree as it stands: every cell that drives a clock net
proc tree_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [eco_net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  lsort $cells
}
set tree_before [tree_cells]

# the sinks' slew is read on the start's extraction
time_with_tree
read_spef $::env(ECO_START_SPEF)
set picks [eco_pick_leaves $registers]

set lines [list [format "%-44s %-28s %7s %6s %9s %13s" flop leaf before after "distance" "slew ps, est."]]
foreach pick $picks {
  lassign $pick name leaf sinks distance slew
  set inst [$block findInst $name]
  [$inst findITerm CLK] connect [$block findNet $leaf]
  lappend lines [format "%-44s %-28s %7d %6d %6.1f um %13.1f" $name $leaf $sinks [expr {$sinks + 1}] $distance $slew]
}

# every new flop on its own clock, and the tree untouched
foreach register $registers {
  lassign $register inst root gate
  lassign [eco_clock_source [[$inst findITerm CLK] getNet]] source_gate source_root
  if {$source_root ne $root || $source_gate ne $gate} {
    error "eco clock: [$inst getName] is clocked from $source_root through $source_gate"
  }
}
if {[tree_cells] ne $tree_before} {
  error "eco clock: the clock tree's cells changed"
}

set leaves [lsort -unique [lmap pick $picks { lindex $pick 1 }]]
lappend lines "new flops clocked [llength $picks], on [llength $leaves] leaves"
lappend lines "tree cells [llength $tree_before], none added, moved or resized"
eco_report $lines

save_stage
