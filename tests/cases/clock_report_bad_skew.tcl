# clk skew limit set below any skew that the tree can reach

set expected_failure "clk skew"
set ::env(CLOCK_SKEW_MAX_clk) 0.01
puts "clk skew limit set to $::env(CLOCK_SKEW_MAX_clk) ns"
