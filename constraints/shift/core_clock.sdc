create_clock -name core_clk -period 10000 [get_ports clk]
