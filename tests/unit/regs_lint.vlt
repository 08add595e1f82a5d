`verilator_config
// Kit models and the memory wrappers are linted with their own units
lint_off -file "/opt/pdk/*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/wve_sram_*.v"
// The top (linted for its reset wiring): scan chains are stitched in the layout, so scan_in has no RTL load,
// and the encoder's in_ready is for assertions only
lint_off -rule UNUSEDSIGNAL -file "*rtl/wve.v" -match "*scan_in*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/wve.v" -match "*in_ready*"
