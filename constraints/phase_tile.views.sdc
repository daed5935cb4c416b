source constraints/func/core_clock.sdc
source constraints/margins.sdc
source constraints/loads.sdc

# the scan enable stays free, so that the views keep their scan arcs, and no port gets a driving cell, whose delay the model would add to every arc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

source constraints/func/broadcast.sdc
source constraints/func/results.sdc
source constraints/func/tile_test.sdc
