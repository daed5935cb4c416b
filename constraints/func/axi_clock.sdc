# both clocks start at 0 from one source, so every axi_clk edge meets a core_clk edge
create_clock -name axi_clk -period 1777.778 [get_ports axi_clk]
