define_corners {*}$::env(CORNERS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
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

proc save_stage {} {
  write_db $::env(LAYOUT_OUTPUT).odb
  write_def $::env(LAYOUT_OUTPUT).def
}
