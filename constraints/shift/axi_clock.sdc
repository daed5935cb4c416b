create_clock -name axi_clk -period 10000 [get_ports axi_clk]
