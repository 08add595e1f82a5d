`verilator_config
// Kit models are not ours to lint
lint_off -file "*sky130_fd_sc_hd/verilog/*"
lint_off -file "*sky130_sram_macros/verilog/*"
// Port 1 read data of the macros is left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*wve_sram_*.v"
