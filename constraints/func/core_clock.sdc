create_clock -name core_clk -period 888.889 [get_ports clk]
