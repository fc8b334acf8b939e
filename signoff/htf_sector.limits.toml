kind = "block"
kit = "asap7"
cells = 148000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.010, 0.021]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# stub links and event strobe from the router
[[timing.port]]
name = "stub*"
modes = ["func"]
input_ns = [0.0, 0.285]

# fitter link
[[timing.port]]
name = "trk*"
modes = ["func"]
output_ns = [0.0, 0.320]

# control port on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# drivers and loads of abutting blocks
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained event rate
[[goal]]
figure = "bench_readout_cycles"
max = 630

# outline frozen with the RTL: die of 222.048 x 142.56 um
[[goal]]
figure = "die_area_um2"
max = 31656
