# Sign-off configuration of the metal-only respin

include = ["signoff/wve.limits.toml", "signoff/wve.shared.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/wve.synth.v"
def = "build/eco/final/wve.def"
gds = "build/eco/final/wve.gds"

# The respin keeps the base's cells, places and lower layers; only wiring from mcon up changes
[frozen]
start = "build/eco/base/wve.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["li1"]
reason = "metal-only respin on spare cells: placement frozen, masks below mcon unchanged"

# Spare cells alone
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
