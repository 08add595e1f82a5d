# Setup repair on the placed design, ahead of legalization

# Buffer the SRAM inputs at their pins before repair sizes the rest
source $::env(FLOW_DIR)/sram_pins.tcl

# Repair now, so that placed timing shows what the clock tree and routing start from
estimate_parasitics -placement
repair_timing_helper -setup
