include = ["signoff/htf_sector.limits.toml", "signoff/htf_sector.sources.toml", "signoff/htf_sector.common.toml"]
name = "htf_sector_eco2"
design = "build/eco1/src/design.json"

# release 1.2: the rtl and synthesis of release 1.1, with spare cells placed
# into its routed database
[files]
synth = "build/eco1/synth/htf_sector.synth.v"
def = "build/eco2/layout/htf_sector.final.def"
gds = "build/eco2/layout/htf_sector.final.gds"

[[extra_bench]]
top = "htf_clock_gate_tb"
files = ["build/eco1/src/model/htf_model_pkg.sv", "build/eco1/src/tests/htf_clock_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[frozen]
start = "build/eco1/layout/htf_sector.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells are new: each group's gates and scan flops have every input on the group's tie-low or tie-high cell and drive nothing, so they change no function, and the spare flops' clock pins are tied, so they are no sinks of the clock tree"

# targets from the counted plan: 84 groups of 16 cells (72 on the 18 um grid
# and 12 moved beside a register file's halo), 16 of them with 9 more for late
# paths; only the tie nets are new
[[goal]]
figure = "cells_added"
min = 1488
max = 1488

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# releases 1.0 to 1.3 only: a second synchronizer of rst_n on axi_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_status_sync.stage1_n", "u_core_status_sync.stage2_n"]
reason = "a second synchronizer brings the core reset onto axi_clk, where it makes counter accesses fail while the core is in reset"
