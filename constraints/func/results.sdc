set core_period [get_property [get_clocks core_clk] period]

# the level-1 compare takes 55% of the period and 10% is kept for skew between the levels
set results [get_ports {tr_metric[*] tr_i[*] tr_q[*]}]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $results
set_output_delay {*}$core_outside -min 0 $results
