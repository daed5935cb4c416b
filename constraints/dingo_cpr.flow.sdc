source constraints/dingo_cpr.func.sdc

# the layout flow leaves the scan enable free, so that shift paths get hold repair beside the functional ones
unset_case_analysis [get_ports scan_en]

# the scan enable is held in functional mode and changes only in shift mode, so here its paths get what shift mode leaves them: 60% of the 10 ns cycle
set_max_delay 6000 -from [get_ports scan_en]
