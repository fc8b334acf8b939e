# axi_clk is clk divided by two at the source, with coinciding rising edges
related_clocks = [["clk", "axi_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/htf_sector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htf_sector.shift.sdc"]

# the scan ports in func carry the budgets of the links beside them, because a
# chain's ends are ordinary flops timed at the core period there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]

# port budgets in shift, where the specification sets only the clocks
[[timing.port]]
name = "stub*"
modes = ["shift"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "trk*"
modes = ["shift"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# the kit's view with its power tables removed (make build/macro/fakeregfile_128x64.lib),
# so that each register file counts the specification's estimate in [power]
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = "build/macro/fakeregfile_128x64.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into 16 chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
reason = "the core reset is released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage1_n", "u_axi_reset_sync.stage2_n"]
reason = "the control reset is released through a two-flop synchronizer on axi_clk"

[[allow]]
what = "unread_input"
names = ["stub*_data[51]", "stub*_data[52]", "stub*_data[53]", "stub*_data[54]", "stub*_data[55]",
         "stub*_data[56]", "stub*_data[57]", "stub*_data[58]", "stub*_data[59]", "stub*_data[60]",
         "stub*_data[61]", "stub*_data[62]", "stub*_data[63]"]
reason = "bits 63:51 of a stub word are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned, so bits 1:0 of the byte address are ignored"

[power]
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 3
