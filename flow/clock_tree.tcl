# Clock trees of clk and hclk

source $::env(FLOW_DIR)/padding.tcl

# Split the wide clock gates and place them at their registers
source $::env(FLOW_DIR)/clock_gates.tcl

# Buffer the enable nets that the moved gates stretch, before the tree is built. The builder times the data
# paths as it builds, and with these nets bare the gate enables read 12 to 13 ns late there, around which it
# padded the release 1.1 tree by three stages (run record, Clock tree depth of release 1.2).
estimate_parasitics -placement
repair_design
source $::env(FLOW_DIR)/padding.tcl
detailed_placement

# Take the spare hclk flops off hclk while the trees are built; the hook after the trees builds hclk again
# with them. Built in one call with hclk leaves all over the die, the clk tree came out two levels deeper
# (18 to 22) and about 0.6 ns later than with hclk on its functional registers alone (16 to 20).
set ::spare_hclk_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_hclk_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    lappend ::spare_hclk_flops $inst
  }
}
puts "Clock trees: [llength $::spare_hclk_flops] spare hclk flops wait for hclk's second build"

# Bound the tree builder's skew, since it spends unbounded skew on timing and leaves the gated
# registers up to 0.4 ns apart
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -max_skew $::env(CLOCK_MAX_SKEW)]
