source constraints/func/core_clock.sdc
source constraints/func/axi_clock.sdc
source constraints/margins.sdc
source constraints/memories.sdc
source constraints/loads.sdc

# the scan enable stays free, so that the views keep their scan arcs, and no port gets a driving cell, whose delay the model would add to every arc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

source constraints/func/equalizer.sdc
source constraints/func/demapper.sdc
source constraints/func/axi.sdc
source constraints/func/test.sdc
source constraints/resets.sdc
