source constraints/shift/core_clock.sdc
source constraints/shift/axi_clock.sdc
source constraints/margins.sdc
source constraints/memories.sdc
source constraints/drivers.sdc
source constraints/loads.sdc

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

source constraints/shift/equalizer.sdc
source constraints/shift/demapper.sdc
source constraints/shift/axi.sdc
source constraints/shift/test.sdc
source constraints/resets.sdc
