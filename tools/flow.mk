# Tool commands for synthesis, layout and equivalence

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# The stock layout flow runs on laypnr
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))
export OPENROAD_EXE

# Synthesis settings
TOP ?= wve
NUM_LANES ?= 8
SYNTH_THREADS ?= 8
SYNTH_DIR ?= build/synth
VIEWS_DIR ?= build/views
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).synth.v

# RTL_FILES empty: synthesis takes the file list of design.json
RTL_FILES ?=

# Run-time SRAM views
VIEWS_CMD = tclsh flow/scripts/views.tcl $(VIEWS_DIR)

# Synthesis: netlist, reports and the stages that guide the equivalence check
SYNTH_CMD = $(GATESYN) tools/synth.tcl top=$(TOP) lanes=$(NUM_LANES) threads=$(SYNTH_THREADS) \
	out=$(SYNTH_DIR) views=$(VIEWS_DIR) sdc=constraints/wve_func.sdc $(RTL_FILES)

# Cell counts by module from a second run that keeps the modules apart
SYNTH_HIER_CMD = $(GATESYN) tools/synth.tcl top=$(TOP) lanes=$(NUM_LANES) threads=$(SYNTH_THREADS) \
	out=$(SYNTH_DIR)/hier views=$(VIEWS_DIR) sdc=constraints/wve_func.sdc hier=1 $(RTL_FILES)

# Pre-placement timing of the netlist in each mode, slow corner, ideal clocks
SYNTH_TIMING_CMD = for mode in func shift; do \
	TIMING_NETLIST=$(SYNTH_NETLIST) TIMING_SDC=constraints/wve_$$mode.sdc TIMING_OUT=$(SYNTH_DIR)/timing \
	TIMING_TOP=$(TOP) TIMING_VIEWS=$(VIEWS_DIR) $(LAYPNR) -exit -no_splash tools/synth_timing.tcl || exit 1; done

# Equivalence of the netlist with the RTL; only exit 0 passes
EQCHECK_CMD = TOP=$(TOP) LANES=$(NUM_LANES) VIEWS=$(VIEWS_DIR) THREADS=$(SYNTH_THREADS) \
	tools/eqcheck.sh $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/eqcheck $(RTL_FILES)

# The same check on a netlist copy with one gate changed; it must end with exit 1
EQCHECK_FAULT_CMD = FAULT=1 TOP=$(TOP) LANES=$(NUM_LANES) VIEWS=$(VIEWS_DIR) THREADS=$(SYNTH_THREADS) \
	tools/eqcheck.sh $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/eqcheck_fault $(RTL_FILES); \
	status=$$?; echo "eqcheck with a planted fault: exit $$status (1 expected)"; test $$status -eq 1

# Equivalence of the routed netlist with the RTL
ROUTED_DB ?= build/flow/results/sky130hd/wve/base/5_route.odb
ROUTED_NETLIST = build/flow/final/wve.routed.v
ROUTED_NETLIST_CMD = mkdir -p build/flow/final && NETLIST_FROM=$(ROUTED_DB) NETLIST_TO=$(ROUTED_NETLIST) \
	$(LAYPNR) -exit -no_splash tools/flow_netlist.tcl
EQCHECK_ROUTED_CMD = MERGE_GATE_COPIES=1 TOP=$(TOP) LANES=$(NUM_LANES) VIEWS=$(VIEWS_DIR) THREADS=$(SYNTH_THREADS) \
	tools/eqcheck.sh $(ROUTED_NETLIST) $(SYNTH_DIR)/stages build/flow/eqcheck $(RTL_FILES)
