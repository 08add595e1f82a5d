# Clock trees of clk and hclk

source $::env(FLOW_DIR)/padding.tcl

# Split the wide clock gates and place them at their registers
source $::env(FLOW_DIR)/clock_gates.tcl

# Bound the tree builder's skew, since it spends unbounded skew on timing and leaves the gated
# registers up to 0.4 ns apart
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -max_skew $::env(CLOCK_MAX_SKEW)]
