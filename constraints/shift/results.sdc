set core_period [get_property [get_clocks core_clk] period]

set results [get_ports {tr_metric[*] tr_i[*] tr_q[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $results
set_output_delay {*}$core_outside -min 0 $results
