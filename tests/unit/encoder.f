-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/wve_clock_gate.v
rtl/wve_encoder_word.v
rtl/wve_encoder.v
tests/unit/encoder_tb.sv
