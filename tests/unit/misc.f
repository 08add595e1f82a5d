-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/wve_sync.v
rtl/wve_reset_sync.v
rtl/wve_clock_gate.v
tests/unit/misc_tb.sv
