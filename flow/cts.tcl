# Timing repair on the built clock tree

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
