set_thread_count $::env(NUM_CORES)

# the first library sets the units, so macros come last
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(SLOW_MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)

# registers keep their names, values and polarity, so that the checks against the RTL can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
