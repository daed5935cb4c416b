set axi_period [get_property [get_clocks axi_clk] period]

set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
