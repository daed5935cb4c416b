set core_period [get_property [get_clocks core_clk] period]

# the spine takes 55% of the period and 10% is kept for skew between the levels
set broadcast [get_ports {bc_valid bc_start bc_end bc_flush bc_i[*] bc_q[*] bc_phase[*] tile_index[*]}]
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] $broadcast
source constraints/broadcast_hold.sdc
set_input_delay {*}$core_outside -min $broadcast_hold $broadcast
