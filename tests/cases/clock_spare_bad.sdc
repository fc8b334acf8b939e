create_clock -name clk -period 709 [get_ports clk]
create_clock -name axi_clk -period 1418 [get_ports axi_clk]
set_clock_latency -source 300 [get_clocks {clk axi_clk}]
