`verilator_config
// Kit models are not ours to lint
lint_off -file "*sky130_fd_sc_hd/verilog/*"
lint_off -file "*sky130_sram_macros/verilog/*"
lint_off -rule TIMESCALEMOD
// Port 1 read data of the macros is left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*wve_sram_*.v"
// Scan chains are stitched in the layout, so scan_in has no RTL load
lint_off -rule UNUSEDSIGNAL -file "*rtl/wve.v" -match "*scan_in*"
// The encoder's in_ready is for assertions only
lint_off -rule PINCONNECTEMPTY -file "*rtl/wve.v" -match "*in_ready*"
