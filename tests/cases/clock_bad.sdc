create_clock -name clk -period 709 [get_ports clk]
create_clock -name axi_clk -period 1418 [get_ports axi_clk]
