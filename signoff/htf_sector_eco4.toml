include = ["signoff/htf_sector.limits.toml", "signoff/htf_sector.sources.toml", "signoff/htf_sector.common.toml"]
name = "htf_sector_eco4"
design = "build/eco4/src/design.json"

# release 1.4: the rtl with its three patches, its synthesis with each register
# named as release 1.3's routed netlist names it (only the kind tags at the end
# of about 3,400 names differ), and the change made on the routed database of
# release 1.3
[files]
synth = "build/eco4/synth/htf_sector.named.v"
def = "build/eco4/layout/htf_sector.final.def"
gds = "build/eco4/layout/htf_sector.final.gds"

[[extra_bench]]
top = "htf_clock_gate_tb"
files = ["build/eco4/src/model/htf_model_pkg.sv", "build/eco4/src/tests/htf_clock_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# every layer below V0 of a standing cell, the fill and the power layers stay
# as released; the five registers of the change are new sinks of the clock tree
[frozen]
start = "build/eco3/layout/htf_sector.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core_reset_sync.stage3_n*", "u_core_reset_sync.stage4_n*", "u_axi_reset_sync.stage3_n*",
          "u_axi_reset_sync.stage4_n*", "u_core_status.sampled_n*", "u_core_status_sync.*", "_084050_",
          "load_slew26214", "rebuffer5801"]
reason = "the two clocked stages of each reset synchronizer and the core status register are new sinks of the clock tree, each on the leaf of its synchronizer; the former core status synchronizer leaves the axi_clk leaf and is removed with its inverter, its tie and the two buffers that took rst_n to it alone; no other cell moves or goes, and no cell or wire of the tree changes"

# the change's targets, from its plan: five registers, four inverters and a
# hold buffer on each new scan link; the former status synchronizer goes with
# its inverter, tie and the two buffers of its reset branch; about 30 nets
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# two faults of release 1.1's link unit that no port shows, caught by the
# probe bench, planted in the copy of release 1.4's sources
[[fault]]
patch = "tests/faults/link_store_disabled_1_4.patch"
command = "make reset-link-bench"
says = "FAIL  link bench"

[[fault]]
patch = "tests/faults/link_index_disabled_1_4.patch"
command = "make reset-link-bench"
says = "FAIL  link bench"
