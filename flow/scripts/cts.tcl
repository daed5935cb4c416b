source flow/scripts/load.tcl
source flow/scripts/backend.tcl

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}[run_hook cts_options]

# chains reordered by leaf before the repair, which then pads the links that remain
source flow/scripts/scan_reorder.tcl
detailed_placement
check_placement

time_with_tree
estimate_parasitics -placement
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

save_stage
