# Layout flow on laypnr: stages, DEF copies, pictures and the floorplan check

LAYPNR ?= laypnr
FLOW_OPENROAD ?= $(shell command -v $(LAYPNR))
FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/wve/base
FLOW_NETLIST = $(CURDIR)/build/synth/wve.synth.v
FLOW_SDC = $(CURDIR)/constraints/wve_func.sdc
FLOW_VIEWS = $(CURDIR)/build/views

# The stock flow on laypnr. Its synthesis step would run again on every call, so the netlist is copied in
# by flow-netlist and marked old with -o.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(FLOW_OPENROAD) NUM_CORES=8 SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# DEF of a stage, written by laypnr, for OpenROAD, the picture and sign-off's early run
FLOW_TO_DEF = DEF_FROM=$(FLOW_RESULTS)/$(1).odb DEF_TO=$(FLOW_WORK)/def/$(1).def $(FLOW_OPENROAD) -exit -no_splash tools/flow_def.tcl

.PHONY: flow-netlist flow-floorplan flow-place flow-cts flow-grt flow-route flow-picture check-floorplan check-floorplan-bad

flow-netlist: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/def
	if ! cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || ! cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; then \
	  rm -f $(FLOW_RESULTS)/1_synth.* && cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; fi

flow-floorplan: flow-netlist
	$(FLOW_MAKE) floorplan
	$(call FLOW_TO_DEF,2_floorplan)

flow-place: flow-floorplan
	$(FLOW_MAKE) place
	$(call FLOW_TO_DEF,3_place)

flow-cts: flow-place
	$(FLOW_MAKE) cts
	$(call FLOW_TO_DEF,4_cts)

flow-grt: flow-cts
	$(FLOW_MAKE) grt
	$(call FLOW_TO_DEF,5_1_grt)

flow-route: flow-grt
	$(FLOW_MAKE) route
	$(call FLOW_TO_DEF,5_route)

# Picture of the placed design, drawn by OpenROAD from the DEF
flow-picture: flow-place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_WORK)/def/3_place.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=800 \
	  ADDITIONAL_LEFS="$(wildcard $(FLOW_VIEWS)/*.lef)" openroad -exit -no_splash flow/picture.tcl

# Floorplan and scan targets on the placed database
check-floorplan:
	CHECK_DESIGN=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_CONFIG) $(FLOW_OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Each bad case must make the check fail on the item that it names
check-floorplan-bad:
	@status=0; for case in tests/cases/floorplan_bad_*.tcl; do \
	  item=$$(sed -n 's/^set expected_failure "\(.*\)"$$/\1/p' $$case); \
	  CHECK_DESIGN=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_CONFIG) CHECK_EDIT=$$case \
	    $(FLOW_OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(FLOW_WORK)/$$(basename $$case .tcl).log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^FAIL $$item:" $(FLOW_WORK)/$$(basename $$case .tcl).log; then \
	    echo "$$case: fails on $$item, as it must"; \
	  else echo "$$case: exit $$code, no FAIL on $$item"; status=1; fi; \
	done; exit $$status
