# endpoint setup slacks at the slow corner on the tables, as the routed layout's own extraction reads them
source flow/scripts/load.tcl
source flow/scripts/backend.tcl
time_with_tree

# the extraction reaches the timer only through a SPEF
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ESTIMATE_SLACKS).spef
read_spef $::env(ESTIMATE_SLACKS).spef
file delete $::env(ESTIMATE_SLACKS).spef
tables_begin

# every endpoint under the limit, one line each: endpoint, slack in ps
set file [open $::env(ESTIMATE_SLACKS).tmp w]
set count 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ESTIMATE_LIMIT) \
                    -group_path_count 10000000 -endpoint_path_count 1] {
  puts $file [format "%s %.3f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  incr count
}
close $file
puts [format "setup estimates: worst setup %.1f ps routed" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
tables_end
if {!$count} {
  error "setup estimates: no endpoint under $::env(ESTIMATE_LIMIT) ps"
}
file rename -force $::env(ESTIMATE_SLACKS).tmp $::env(ESTIMATE_SLACKS)
puts "setup estimates: $count endpoint slacks written to $::env(ESTIMATE_SLACKS)"
