# release 1.3's global routing and repair
source $::env(GLOBAL_ROUTE_BASE)

# every endpoint's setup slack at the slow corner as the repair left it, on the tables, for the correlation with the
# routed extraction (make setup-estimates)
tables_begin
set file [open $reports/$stage.endpoints.setup w]
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ESTIMATE_LIMIT) \
                    -group_path_count 10000000 -endpoint_path_count 1] {
  puts $file [format "%s %.3f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
close $file
tables_end
