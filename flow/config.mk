# Layout settings of the write-verify engine

export PLATFORM         = sky130hd
export DESIGN_NAME      = wve
export DESIGN_NICKNAME  = wve

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR ROOT_DIR
export WORK_HOME ?= $(ROOT_DIR)/build/flow
export NUM_CORES ?= 8

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/synth/wve.synth.v
export SDC_FILE            ?= $(ROOT_DIR)/constraints/wve_func.sdc
export FLOW_SDC_FILE       := $(SDC_FILE)

# SRAM views (run-time copies)
VIEWS_DIR = $(ROOT_DIR)/build/views
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# Corners: setup at ss 100C 1.60 V, hold also at ff -40C 1.95 V
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan: outline sized in the floorplan hook
export OUTLINE_UTILIZATION = 55
export OUTLINE_ASPECT      = 2.5
export OUTLINE_MARGIN      = 10
export OUTLINE_WIDENING    = 5
# A set of three flops at 3.5% of the first placement's cells keeps the grid that the respin's lane gating needs
export SPARE_SHARE         = 3.5
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# Macros, pins, taps and power grid
export MACRO_DATA_CHANNEL  = 60
export MACRO_NARROW_GAP    = 10
export MACRO_HALO          = 2
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export IO_PLACER_H         = met3
export IO_PLACER_V         = met2

# Placement: first placement, spares and scan stitch, then timing-driven placement
export SPARE_PITCH_MAX     = 200
export SPARE_REACH         = 150
export SCAN_CHAIN_COUNT    = 32
export SCAN_CHAIN_MAX      = 1000
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_place.tcl
export PLACE_DENSITY       = 0.50
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS   = 0
export PRE_RESIZE_TCL      = $(FLOW_DIR)/scan_enable.tcl
export POST_RESIZE_TCL     = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# Clock tree: timing repaired in the hook on the built tree
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_REGION_SPAN         = 540
export CLOCK_MAX_SKEW         = 0.2
export CLOCK_SRAM_ALIGN       = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
# Keep a wider hold margin, because the routed and extracted design read 0.12 ns less hold slack at the
# fast corner than the estimate at global route, on the input registers of the array read data
export HOLD_SLACK_MARGIN      = 0.2
export SETUP_SLACK_MARGIN     = 0

# Routing layers: signals on met1 to met4, met5 for the supply straps
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
export FASTROUTE_TCL         = $(FLOW_DIR)/routing_layers.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# Routed repair on parasitics extracted with the kit's slow-corner rules, in the router's own command
export POST_DETAIL_ROUTE_TCL = $(ROOT_DIR)/tools/route_repair.tcl
export ROUTE_REPAIR_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Finish: metal fill
export USE_FILL = 1

# Supplies
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
