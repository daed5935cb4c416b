set core_period [get_property [get_clocks core_clk] period]

set equalizer [get_ports {eq_valid eq_start eq_end eq_i[*] eq_q[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $equalizer
set_input_delay {*}$core_outside -min 0 $equalizer
