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
