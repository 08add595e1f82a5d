# Clock-path slew limit tightened to 0.05 ns

set expected_failure "clk slew"
set_max_transition -clock_path 0.05 [all_clocks]
