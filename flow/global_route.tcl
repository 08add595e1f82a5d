# Global routing capacity by layer

# Hold back more of met1 and met2 for pin access; with more held back, the horizontal traffic around the
# second tier overflows what the router is allowed to use
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
