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
