source flow/scripts/load.tcl
source flow/scripts/backend.tcl

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}[run_hook cts_options]

detailed_placement
check_placement

time_with_tree
estimate_parasitics -placement
source flow/scripts/report.tcl
source flow/scripts/clock_report.tcl

save_stage
