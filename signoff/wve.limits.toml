# Write-verify engine: the specification's limits

kind = "block"
kit = "sky130hd"

# Planned size ceiling: twice the estimate of 78,000 cells
cells = 156000

[limits]
ir_drop_pct = 3

# Signals on met1 to met4; met5 is the chip power grid
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM macro is assumed to draw 5 mW
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

# Setup at ss 100C 1.60 V, hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Port budgets: array 3.7 ns, bridge 4.2 ns, AHB-Lite 9 ns, scan shift 10 ns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "br_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# All eleven SRAM macros: 9 of 32x256 and 2 of 8x1024
[[goal]]
figure = "macro_area_um2"
min = 2122000

# Lane count within its accepted range
[[goal]]
figure = "bench_lanes"
min = 2
max = 10

# Sustained write: lanes x cycles per line within the nominal 192-cycle loop
[[goal]]
figure = "write_loop_cycles"
value = "bench_write_line_cycles * bench_lanes"
max = 192

# Host reads between pulses: one line per two cycles
[[goal]]
figure = "bench_read_line_cycles"
max = 2.0

# Cancel reaches the array within three cycles of the request
[[goal]]
figure = "bench_cancel_cycles"
max = 3

# Outline: 55% utilization at the frozen RTL's cell area, about 2.5:1, widened about 3%
# so that the west macro column stands beside the line-buffer row
[[goal]]
figure = "die_area_um2"
max = 6330000
