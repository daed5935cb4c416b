source constraints/func/core_clock.sdc
source constraints/margins.sdc
source constraints/drivers.sdc
source constraints/loads.sdc

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

source constraints/func/broadcast.sdc
source constraints/func/results.sdc
source constraints/func/tile_test.sdc
