set core_period [get_property [get_clocks core_clk] period]

set demapper [get_ports {dm_valid dm_start dm_end dm_abort dm_i[*] dm_q[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $demapper
set_output_delay {*}$core_outside -min 0 $demapper
