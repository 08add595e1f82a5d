`verilator_config
// Kit models and the memory wrappers are linted with their own units
lint_off -file "/opt/pdk/*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/wve_sram_*.v"
