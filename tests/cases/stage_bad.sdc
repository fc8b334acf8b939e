create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
