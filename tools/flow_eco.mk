# Metal-only respin on laypnr: spare-cell map, routing, GDS, equivalence and slack of the changed paths

ECO_DIR ?= build/eco
ECO_BASE ?= build/flow/results/sky130hd/wve/base
ECO_BASE_DB ?= $(ECO_BASE)/6_final.odb
ECO_BASE_DEF ?= build/flow/final/wve.def
ECO_FLOW = $(ECO_DIR)/flow
ECO_FINAL = $(ECO_DIR)/final
ECO_RUN = $(LAYPNR) -threads 4 -exit -no_splash
ECO_KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
ECO_SRAM_LEFS = $(sort $(wildcard $(FLOW_VIEWS)/*.lef))
ECO_SRAM_GDS = $(patsubst %.lef,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds,$(notdir $(ECO_SRAM_LEFS)))

# A stage runs again when the checksums of its inputs differ from those of its last passing run, or an
# output is missing. Dates do not count. Call it as $(call ECO_STAGE,name,inputs,outputs,commands).
ECO_STAGE = sums=$$(sha256sum $(2) | cut -c1-64 | tr '\n' ' '); \
	if [ "$$sums" = "$$(cat $(ECO_FLOW)/$(1).inputs 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
	  echo "eco: $(1) is up to date"; \
	else \
	  echo "eco: $(1) starts"; rm -f $(ECO_FLOW)/$(1).inputs; start=$$(date +%s); \
	  ( $(4) ) > $(ECO_FLOW)/$(1).log 2>&1 || { tail -20 $(ECO_FLOW)/$(1).log; echo "eco: $(1) failed, see $(ECO_FLOW)/$(1).log"; exit 1; }; \
	  echo "$$sums" > $(ECO_FLOW)/$(1).inputs; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_FLOW)/$(1).time; \
	  echo "eco: $(1) done in $$(( $$(date +%s) - start )) s"; \
	fi

.PHONY: eco-layout eco-base eco-margins eco-map eco-route eco-closure eco-repair eco-gds eco-eqcheck-routed eco-report eco-map-bad

eco-layout: eco-gds

# Keep the base's final DEF beside the respin, for the frozen-layout check, and start the repair list anew for
# a new base, whose nets it would not name
eco-base:
	mkdir -p $(ECO_DIR)/base $(ECO_FLOW) $(ECO_FINAL)
	test -f $(ECO_BASE_DB) && test -f $(ECO_BASE_DEF) || { echo "eco: no base layout $(ECO_BASE_DB), $(ECO_BASE_DEF)"; exit 1; }
	cmp -s $(ECO_BASE_DEF) $(ECO_DIR)/base/wve.def || cp $(ECO_BASE_DEF) $(ECO_DIR)/base/wve.def
	@base_sum=$$(sha256sum < $(ECO_BASE_DB) | cut -c1-64); \
	if [ "$$base_sum" != "$$(cat $(ECO_FLOW)/repair_base.txt 2>/dev/null)" ]; then \
	  echo "eco: new base database, the repair and split lists start empty"; : > $(ECO_REPAIR_LIST); : > $(ECO_SPLIT_LIST); \
	  echo "$$base_sum" > $(ECO_FLOW)/repair_base.txt; fi
	test -f $(ECO_REPAIR_LIST) || : > $(ECO_REPAIR_LIST)
	test -f $(ECO_SPLIT_LIST) || : > $(ECO_SPLIT_LIST)

# Setup margin of each lane's replay in the base, which the lane's gating may spend
eco-margins: eco-base
	@$(call ECO_STAGE,margins,$(ECO_BASE_DB) flow/eco/margins.tcl flow/eco/netlist.tcl $(FLOW_SDC),$(ECO_FLOW)/margins.txt,\
	  ECO_BASE_DB=$(ECO_BASE_DB) ECO_OUT=$(ECO_FLOW) ECO_VIEWS=$(FLOW_VIEWS) ECO_SDC=$(FLOW_SDC) \
	  ECO_TIMING_RULES=$(ECO_RC_RULES).max.calibre $(ECO_RUN) flow/eco/margins.tcl)

# Map the changes onto free spares
eco-map: eco-margins
	@$(call ECO_STAGE,map,$(ECO_BASE_DB) flow/eco/map.tcl flow/eco/netlist.tcl $(ECO_KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  $(ECO_REPAIR_LIST) $(ECO_SPLIT_LIST) $(ECO_FLOW)/margins.txt,$(ECO_FLOW)/1_map.odb $(ECO_FLOW)/touched_nets.txt $(ECO_FLOW)/paths.txt \
	  $(ECO_FLOW)/spares.txt,\
	  ECO_LIBERTY=$(ECO_KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib ECO_BASE_DB=$(ECO_BASE_DB) ECO_OUT=$(ECO_FLOW) \
	  ECO_REPAIR=$(ECO_REPAIR_LIST) ECO_SPLIT=$(ECO_SPLIT_LIST) ECO_MARGINS=$(ECO_FLOW)/margins.txt ECO_MAPPED_DB=$(ECO_FLOW)/1_map.odb \
	  $(ECO_RUN) flow/eco/map.tcl)
	@grep "^# Change" $(ECO_FLOW)/spares.txt

# Each bad case must make the map fail on the part that it names
eco-map-bad: eco-margins
	@mkdir -p $(ECO_DIR)/bad; status=0; for case in tests/cases/eco_map_bad_*.tcl; do \
	  item=$$(sed -n 's/^set expected_failure "\(.*\)"$$/\1/p' $$case); log=$(ECO_DIR)/bad/$$(basename $$case .tcl).log; \
	  ECO_EDIT=$$case ECO_LIBERTY=$(ECO_KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib ECO_BASE_DB=$(ECO_BASE_DB) \
	    ECO_MARGINS=$(ECO_FLOW)/margins.txt \
	    ECO_OUT=$(ECO_DIR)/bad ECO_MAPPED_DB=$(ECO_DIR)/bad/1_map.odb $(ECO_RUN) flow/eco/map.tcl > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^FAIL $$item:" $$log; then echo "$$case: fails on $$item, as it must"; \
	  else echo "$$case: exit $$code, no FAIL on $$item"; status=1; fi; \
	done; exit $$status

# Route the touched nets, with the router's own antenna cure left out so that it adds no cell
eco-route: eco-map
	@$(call ECO_STAGE,route,$(ECO_FLOW)/1_map.odb $(ECO_FLOW)/touched_nets.txt flow/eco/route.tcl flow/eco/netlist.tcl \
	  tools/eco_route_checks.tcl $(ECO_PLATFORM)/fill.json,\
	  $(ECO_FLOW)/2_route.odb $(ECO_FINAL)/wve.def $(ECO_FINAL)/wve.routed.v,\
	  ECO_MAPPED_DB=$(ECO_FLOW)/1_map.odb ECO_TOUCHED=$(ECO_FLOW)/touched_nets.txt ECO_OUT=$(ECO_FLOW) \
	  ECO_FILL_RULES=$(ECO_PLATFORM)/fill.json ECO_ROUTE_ARGS=-skip_antennas ECO_ROUTE_CHECKS=tools/eco_route_checks.tcl \
	  ECO_ROUTED_DB=$(ECO_FLOW)/2_route.odb ECO_DEF=$(ECO_FINAL)/wve.def ECO_NETLIST=$(ECO_FINAL)/wve.routed.v \
	  $(ECO_RUN) flow/eco/route.tcl)
	@grep "^PASS\|^FAIL\|rerouted\|diode" $(ECO_FLOW)/route.log

# Slew, capacitance and setup of the routed respin at the slow corner, with the kit's maximum extraction
# rules, and the nets of each limit miss off the SRAM pins
ECO_CLOSURE = $(ECO_DIR)/closure

eco-closure: eco-route
	@$(call ECO_STAGE,closure,$(ECO_FLOW)/2_route.odb flow/eco/closure.tcl $(FLOW_SDC),\
	  $(ECO_CLOSURE)/ss_100C_1v60.repair.txt $(ECO_CLOSURE)/ss_100C_1v60.limits.rpt,\
	  ECO_TIMING_CORNER=ss_100C_1v60 ECO_TIMING_OUT=$(ECO_CLOSURE) ECO_VIEWS=$(FLOW_VIEWS) ECO_SDC=$(FLOW_SDC) \
	  ECO_TIMING_DB=$(ECO_FLOW)/2_route.odb ECO_TIMING_RULES=$(ECO_RC_RULES).max.calibre $(ECO_RUN) flow/eco/closure.tcl)
	@grep "^eco closure" $(ECO_FLOW)/closure.log

# Rounds of map, route and timing: each round adds the nets that missed a limit to the repair list, which
# the next map buffers, and those that missed although the repair list held them to the split list, whose
# nets the next map splits with a repeater, until a round adds none or ECO_ROUNDS have run
ECO_REPAIR_LIST = $(ECO_FLOW)/repair_nets.txt
ECO_SPLIT_LIST = $(ECO_FLOW)/split_nets.txt
ECO_ROUNDS ?= 8

eco-repair: eco-base
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "eco: repair round $$round, $$(grep -c . $(ECO_REPAIR_LIST)) nets listed for repair, $$(grep -c . $(ECO_SPLIT_LIST)) to split"; \
	  $(MAKE) --no-print-directory eco-closure || exit 1; \
	  sort -u $(ECO_REPAIR_LIST) $(ECO_CLOSURE)/ss_100C_1v60.repair.txt | grep . > $(ECO_FLOW)/repair_next.txt; \
	  { cat $(ECO_SPLIT_LIST); sort -u $(ECO_CLOSURE)/ss_100C_1v60.repair.txt | grep . | comm -12 - $(ECO_REPAIR_LIST); } \
	    | sort -u | grep . > $(ECO_FLOW)/split_next.txt; \
	  if cmp -s $(ECO_FLOW)/repair_next.txt $(ECO_REPAIR_LIST) && cmp -s $(ECO_FLOW)/split_next.txt $(ECO_SPLIT_LIST); then \
	    echo "eco: repair: no new net"; break; fi; \
	  if [ $$round -eq $(ECO_ROUNDS) ]; then echo "eco: repair: stopped after $(ECO_ROUNDS) rounds with new nets"; break; fi; \
	  mv $(ECO_FLOW)/repair_next.txt $(ECO_REPAIR_LIST); mv $(ECO_FLOW)/split_next.txt $(ECO_SPLIT_LIST); \
	done; rm -f $(ECO_FLOW)/repair_next.txt $(ECO_FLOW)/split_next.txt
	@echo "eco: repair list $(ECO_REPAIR_LIST), $$(grep -c . $(ECO_REPAIR_LIST)) nets; split list $(ECO_SPLIT_LIST), $$(grep -c . $(ECO_SPLIT_LIST)) nets"

# Stream the GDS as the base flow does, with its layer map and fill, LEF paths counted from the DEF's
# folder, then the pin shapes and fill of tools/flow_gds.py
eco-gds: eco-repair $(FLOW_LYT)
	@$(call ECO_STAGE,gds,$(ECO_FINAL)/wve.def $(FLOW_LYT) tools/flow_gds.py $(ECO_SRAM_LEFS) $(ECO_SRAM_GDS) \
	  $(wildcard $(ECO_PLATFORM)/gds/*.gds),$(ECO_FINAL)/wve.gds,\
	  mkdir -p $(ECO_FLOW)/objects && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_LYT) \
	    --output $(CURDIR)/$(ECO_FLOW)/objects/klayout.lyt --reference-dir $(CURDIR)/$(ECO_FINAL) \
	    --lef-files $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ECO_SRAM_LEFS) && \
	  klayout -zz -rd design_name=wve -rd in_def=$(CURDIR)/$(ECO_FINAL)/wve.def \
	    -rd in_files="$(wildcard $(ECO_PLATFORM)/gds/*.gds) $(ECO_SRAM_GDS)" -rd seal_file="" \
	    -rd out_file=$(CURDIR)/$(ECO_FLOW)/merged.gds -rd tech_file=$(CURDIR)/$(ECO_FLOW)/objects/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py && \
	  klayout -b -r tools/flow_gds.py -rd gds_in=$(ECO_FLOW)/merged.gds -rd gds_out=$(ECO_FINAL)/wve.gds && \
	  rm $(ECO_FLOW)/merged.gds)
	@ls -l $(ECO_FINAL)

# The routed respin netlist against the patched RTL, where only exit 0 passes
ECO_SYNTH_DIR ?= build/eco/synth
ECO_DESIGN ?= eco/design.json
ECO_RTL_FILES ?=

eco-eqcheck-routed:
	test -f $(ECO_FINAL)/wve.routed.v || { echo "eco-eqcheck-routed: run eco-layout first"; exit 1; }
	test -d $(ECO_SYNTH_DIR)/stages || { echo "eco-eqcheck-routed: no $(ECO_SYNTH_DIR)/stages, run eco-synth first"; exit 1; }
	MERGE_GATE_COPIES=1 MERGE_FLOP_COPIES=1 DESIGN=$(ECO_DESIGN) TOP=$(TOP) LANES=$(NUM_LANES) VIEWS=$(VIEWS_DIR) THREADS=4 \
	  tools/eqcheck.sh $(ECO_FINAL)/wve.routed.v $(ECO_SYNTH_DIR)/stages $(ECO_DIR)/eqcheck $(ECO_RTL_FILES)

# Slack of the changed paths before and after, setup at the slow corner and hold at the fast one, with the
# kit's maximum and minimum extraction rules, in one session a layout and corner
ECO_REPORT = $(ECO_DIR)/report
ECO_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

eco-report:
	test -f $(ECO_FLOW)/paths.txt && test -f $(ECO_FLOW)/2_route.odb || { echo "eco-report: run eco-layout first"; exit 1; }
	mkdir -p $(ECO_REPORT)
	for label in base eco; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  case $$label in base) db=$(ECO_BASE_DB);; *) db=$(ECO_FLOW)/2_route.odb;; esac; \
	  case $$corner in ss*) rules=$(ECO_RC_RULES).max.calibre;; *) rules=$(ECO_RC_RULES).min.calibre;; esac; \
	  ECO_TIMING_LABEL=$$label ECO_TIMING_CORNER=$$corner ECO_TIMING_DB=$$db ECO_TIMING_RULES=$$rules \
	  ECO_VIEWS=$(FLOW_VIEWS) ECO_SDC=$(FLOW_SDC) ECO_PATHS=$(ECO_FLOW)/paths.txt \
	  ECO_TIMING_OUT=$(ECO_REPORT)/$$label.$$corner.tsv $(ECO_RUN) flow/eco/timing.tcl \
	    > $(ECO_REPORT)/$$label.$$corner.log 2>&1 || { tail -20 $(ECO_REPORT)/$$label.$$corner.log; exit 1; }; \
	done; done
	tclsh flow/eco/slack_table.tcl $(ECO_REPORT) > $(ECO_REPORT)/slack.txt
	cat $(ECO_REPORT)/slack.txt
