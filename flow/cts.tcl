# Timing repair on the built clock tree

# Build hclk again with the spare hclk flops on it, under the same skew bound
set hclk_net [[[ord::get_db_block] findBTerm hclk] getNet]
foreach inst $::spare_hclk_flops {
  [$inst findITerm CLK] connect $hclk_net
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [$hclk_net getName]
source $::env(FLOW_DIR)/padding.tcl
detailed_placement

# Read the constraints again with propagated clocks; the flow unsets SDC_FILE by this stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/scan_enable.tcl

# Align the SRAM clock pins before timing repair
source $::env(FLOW_DIR)/clock_sram.tcl
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement
