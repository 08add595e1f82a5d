-v ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/wve_sram_256x32.v
rtl/wve_lbuf.v
tests/unit/lbuf_tb.sv
