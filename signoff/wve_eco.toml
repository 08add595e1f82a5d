# Sign-off configuration of the metal-only respin

include = ["signoff/wve.limits.toml", "signoff/wve.shared.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/wve.synth.v"
def = "build/eco/final/wve.def"
gds = "build/eco/final/wve.gds"

# The respin keeps the base's cells, places and lower layers; only masks from mcon upward change
[frozen]
start = "build/eco/base/wve.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = """metal-only respin on spare cells; the requirements (item 8, metal-only respin) let every mask \
from mcon upward change and nothing below. placement holds every base cell in its place; base_layers \
holds the same cells in the same places with their own layers, li1 inside the cells included, and the \
fill; pins, pin_order, outline and ports hold the block's boundary, and clock_tree its clock cells, \
places and sinks; the four goals below allow no cell added, removed, resized or moved. The table lists \
no layer: a layer item on li1 would count each new li1-to-met1 via at a cell pin as an li1 change, and \
such a via is a cut on mcon with met1 above it, a change that item 8 allows; its li1 shape lies inside \
the cell's li1 pin. The flow routes signals on met1 to met4 only, so no li1 wire is drawn, and the \
project's layer XOR of the two GDS files compares the drawn li1 mask and every layer below it."""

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

# Workload power at the typical corner, 10% below release 1.1's 217.1 mW (specification, Power)
[[goal]]
figure = "power_mw"
max = 195
