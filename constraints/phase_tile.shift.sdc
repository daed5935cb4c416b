source constraints/shift/core_clock.sdc
source constraints/margins.sdc
source constraints/drivers.sdc
source constraints/loads.sdc

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

source constraints/shift/broadcast.sdc
source constraints/shift/results.sdc
source constraints/shift/tile_test.sdc
