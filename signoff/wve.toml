# Sign-off configuration of the write-verify engine, base revision

include = ["signoff/wve.limits.toml", "signoff/wve.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/wve.synth.v"
def = "build/flow/final/wve.def"
gds = "build/flow/final/wve.gds"

# Workload power at the typical corner, 10% below release 1.1's 217.1 mW (specification, Power)
[[goal]]
figure = "power_mw"
max = 195
