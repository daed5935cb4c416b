source constraints/dingo_cpr.func.sdc

# the layout flow leaves the scan enable free, so that shift paths get hold repair beside the functional ones
unset_case_analysis [get_ports scan_en]
