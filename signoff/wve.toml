# Sign-off configuration of the write-verify engine, base revision

include = ["signoff/wve.limits.toml", "signoff/wve.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/wve.synth.v"
def = "build/flow/final/wve.def"
gds = "build/flow/final/wve.gds"
