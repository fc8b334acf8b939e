include = ["signoff/htf_sector.limits.toml", "signoff/htf_sector.sources.toml", "signoff/htf_sector.common.toml"]
design = "design.json"

[files]
synth = "build/synth/htf_sector.synth.v"
def = "build/layout/htf_sector.final.def"
gds = "build/layout/htf_sector.final.gds"

# clock gate enables, checked through probes on the kit's clock gates and the
# bank register files, since the main bench also runs on flat netlists
[[extra_bench]]
top = "htf_clock_gate_tb"
files = ["model/htf_model_pkg.sv", "tests/htf_clock_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# releases 1.0 to 1.3 only: a second synchronizer of rst_n on axi_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_status_sync.stage1_n", "u_core_status_sync.stage2_n"]
reason = "a second synchronizer brings the core reset onto axi_clk, where it makes counter accesses fail while the core is in reset"
