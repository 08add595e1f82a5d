rtl/wve_pulse_gather.v
tests/unit/gather_tb.sv
