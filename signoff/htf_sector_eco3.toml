include = ["signoff/htf_sector.limits.toml", "signoff/htf_sector.sources.toml", "signoff/htf_sector.common.toml"]
name = "htf_sector_eco3"
design = "build/eco3/src/design.json"

# release 1.3: the rtl with both patches, its synthesis, and the change made
# from the spare cells of release 1.2's routed database
[files]
synth = "build/eco3/synth/htf_sector.synth.v"
def = "build/eco3/layout/htf_sector.final.def"
gds = "build/eco3/layout/htf_sector.final.gds"

[[extra_bench]]
top = "htf_clock_gate_tb"
files = ["build/eco3/src/model/htf_model_pkg.sv", "build/eco3/src/tests/htf_clock_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# every layer below V0, the fill and the power layers stay as released; the
# twelve spare flops that the change takes become sinks of the clock tree
[frozen]
start = "build/eco2/layout/htf_sector.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["spare_g44_SDFHx1_0", "spare_g44_SDFHx1_1", "spare_g45_SDFHx1_0", "spare_g45_SDFHx1_1",
          "spare_g56_SDFHx1_0", "spare_g56_SDFHx1_1", "spare_g43_SDFHx2_0", "spare_g44_SDFHx2_0",
          "spare_g45_SDFHx2_0", "spare_g56_SDFHx2_0", "spare_g57_SDFHx2_0", "spare_g57_SDFHx1_0"]
reason = "the twelve spare scan flops that the change takes hold LAYER_ENABLE (six on axi_clk) and its event copy (six on clk); each now has its clock pin on the nearest leaf of its clock's ungated tree, so it is a new sink, while no cell or wire of the tree changes"

# the change's targets, from its plan: every cell is a spare of release 1.2,
# so nothing is added, removed, moved or resized; about 160 taken cells with
# new output nets, about 60 standing nets that gain or lose a pin, and the two
# tie nets of each of about 45 groups touched come to about 300 nets
[[goal]]
figure = "cells_added"
max = 0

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
max = 400

# The probe bench (tests/htf_link_tb.sv), which asserts the link unit's stub
# store write and stub index, is not an extra bench: its probes bind into the
# link unit of the RTL hierarchy, and the mutants check simulates the RTL as
# synthesis reads it, where no probe attaches and its runs fail with no mutant
# on. It runs as the project's own check (make layer-link-bench) and as the
# command of the two faults below.

# two faults of release 1.1's link unit that no port shows, caught by the
# probe bench, which sign-off's bench check does not run
[[fault]]
patch = "tests/faults/link_store_disabled.patch"
command = "make layer-link-bench"
says = "FAIL  link bench"

[[fault]]
patch = "tests/faults/link_index_disabled.patch"
command = "make layer-link-bench"
says = "FAIL  link bench"

# releases 1.0 to 1.3 only: a second synchronizer of rst_n on axi_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_status_sync.stage1_n", "u_core_status_sync.stage2_n"]
reason = "a second synchronizer brings the core reset onto axi_clk, where it makes counter accesses fail while the core is in reset"
