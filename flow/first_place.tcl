# First placement, spare cells and scan chains

# Place without timing to find where the flops go; the pins are fixed already
global_placement -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Add the spares, legalize them and lock them in place
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# Stitch the chains over the flops' first locations
source $::env(FLOW_DIR)/scan_stitch.tcl
