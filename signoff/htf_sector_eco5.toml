include = ["signoff/htf_sector.limits.toml", "signoff/htf_sector.sources.toml", "signoff/htf_sector.common.toml"]
name = "htf_sector_eco5"
design = "build/eco5/src/design.json"

# release 1.5: the rtl with its four patches, its synthesis with each register
# named as release 1.4's routed netlist names it, and the change made on the
# routed database of release 1.4
[files]
synth = "build/eco5/synth/htf_sector.named.v"
def = "build/eco5/layout/htf_sector.final.def"
gds = "build/eco5/layout/htf_sector.final.gds"

[[extra_bench]]
top = "htf_clock_gate_tb"
files = ["build/eco5/src/model/htf_model_pkg.sv", "build/eco5/src/tests/htf_clock_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# every layer below V0 of a standing cell, the fill and the power layers stay
# as released; the AXI synchronizer's second clocked stage leaves the tree
[frozen]
start = "build/eco4/layout/htf_sector.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_axi_reset_sync.stage4_n*", "eco4_axi_stage3"]
reason = "the AXI side takes its reset from the first clocked stage of its synchronizer, so the second stage, a sink of the axi_clk leaf of the synchronizer, is removed with the inverter that fed it; no other cell moves or goes, and no cell or wire of the tree changes"

# the change's targets, from its plan: the second stage and its inverter go,
# and the reset loads and the scan link move to standing cells
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# two faults of release 1.1's link unit that no port shows, caught by the
# probe bench, planted in the copy of release 1.5's sources
[[fault]]
patch = "tests/faults/link_store_disabled_1_5.patch"
command = "make axi-reset-link-bench"
says = "FAIL  link bench"

[[fault]]
patch = "tests/faults/link_index_disabled_1_5.patch"
command = "make axi-reset-link-bench"
says = "FAIL  link bench"
