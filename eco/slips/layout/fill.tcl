source flow/scripts/load.tcl
source flow/scripts/backend.tcl
source eco/slips/layout/eco.tcl

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {[eco_is_filler $inst]} {
    dict set before [$inst getName] 1
  }
}

# the start's own fillers keep their names, so the new ones get a prefix of their own
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

set added {}
foreach inst [$block getInsts] {
  if {[eco_is_filler $inst] && ![dict exists $before [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
eco_write fillers.txt $added
eco_report [list "fillers kept [dict size $before], added [llength $added], listed in $eco_stage.fillers.txt"]

save_stage
