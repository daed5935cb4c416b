set core_period [get_property [get_clocks core_clk] period]
set axi_period [get_property [get_clocks axi_clk] period]

# enable
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# chain 0 on axi_clk
set_input_delay {*}$axi_outside -max [expr {0.45 * $axi_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axi_outside -max [expr {0.65 * $axi_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[0]}]

# chains 1 to 15 on core_clk
set core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
