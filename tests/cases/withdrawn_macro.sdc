create_clock -name clk -period 937.2 [get_ports clk]
