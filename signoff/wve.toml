# Sign-off configuration of the write-verify engine

include = "signoff/wve.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/wve.synth.v"
def = "build/flow/final/wve.def"
gds = "build/flow/final/wve.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wve_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wve_shift.sdc"]

# Kit SRAM macros
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
