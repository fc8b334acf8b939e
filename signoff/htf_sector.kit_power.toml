# the register files at the kit view's own power tables, for the power and drop estimate in
# the power grid record; sign-off itself reads htf_sector.toml
include = ["signoff/htf_sector.limits.toml", "signoff/htf_sector.sources.toml"]
name = "htf_sector"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/htf_sector.synth.v"
def = "build/layout/htf_sector.final.def"
gds = "build/layout/htf_sector.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/htf_sector.func.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

[power]
workload = "test=workload"
