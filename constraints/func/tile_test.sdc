set core_period [get_property [get_clocks core_clk] period]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs

set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
