include = ["signoff/htf_sector.limits.toml", "signoff/htf_sector.sources.toml", "signoff/htf_sector.common.toml"]
name = "htf_sector_eco1"
design = "build/eco1/src/design.json"

# release 1.1: the patched rtl, its synthesis, and the change made on the routed database of release 1.0
[files]
synth = "build/eco1/synth/htf_sector.synth.v"
def = "build/eco1/layout/htf_sector.final.def"
gds = "build/eco1/layout/htf_sector.final.gds"

[[extra_bench]]
top = "htf_clock_gate_tb"
files = ["build/eco1/src/model/htf_model_pkg.sv", "build/eco1/src/tests/htf_clock_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[frozen]
start = "build/layout/htf_sector.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_link*.u_link_in.event_enable*", "u_csr.cfg_link_enable*"]
reason = "the eight registers of the change are new sinks of the clock tree: each link unit's event_enable joins the nearest leaf of clk, and cfg_link_enable joins the nearest leaf of axi_clk; no cell or wire of the tree changes"

# the change's own targets, from its plan: 55 gates and 8 registers, with room
# for the buffers of its repair; no standing cell moves or goes, and the repair
# may only swap a standing cell to a like footprint
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 400

# releases 1.0 to 1.3 only: a second synchronizer of rst_n on axi_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_status_sync.stage1_n", "u_core_status_sync.stage2_n"]
reason = "a second synchronizer brings the core reset onto axi_clk, where it makes counter accesses fail while the core is in reset"
