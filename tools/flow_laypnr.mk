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
	LAYER_PARASITICS_FILE=$(CURDIR)/tools/flow_rc.tcl \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# DEF of a stage, written by laypnr, for OpenROAD, the picture and sign-off's early run
FLOW_TO_DEF = DEF_FROM=$(FLOW_RESULTS)/$(1).odb DEF_TO=$(FLOW_WORK)/def/$(1).def $(FLOW_OPENROAD) -exit -no_splash tools/flow_def.tcl

.PHONY: flow-netlist flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-picture check-floorplan \
	check-floorplan-bad check-gds-bad spare-map spare-map-bad spare-map-eco spare-map-eco-bad spare-map-eco-bad-diode handoff handoff-eco late-change-reach \
	late-change-reach-bad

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

# Finish: fill, final database and DEF, and the GDS with the SRAM layouts merged in. The stock layer
# technology file streams metal fill to no layer of the kit, and placement blockages and regions to
# made-up layers: its copy maps each metal's fill to the fill datatype and leaves the other two out.
FLOW_FINAL = $(FLOW_WORK)/final
FLOW_LYT = $(FLOW_WORK)/objects/sky130hd_fill.lyt
FLOW_FILL_MAP = ;'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(FLOW_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(dir $@)
	sed -e "s|\('via.pin : 68/58'\))</layer-map>|\1$(FLOW_FILL_MAP))</layer-map>|" \
	  -e "s|<produce-placement-blockages>true|<produce-placement-blockages>false|" \
	  -e "s|<produce-regions>true|<produce-regions>false|" $< > $@
	grep -q "met5.FILL : 59/28" $@

flow-final: flow-route $(FLOW_LYT)
	$(FLOW_MAKE) KLAYOUT_TECH_FILE=$(FLOW_LYT) finish
	mkdir -p $(FLOW_FINAL)
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_FINAL)/wve.def
	klayout -b -r tools/flow_gds.py -rd gds_in=$(FLOW_RESULTS)/6_final.gds -rd gds_out=$(FLOW_FINAL)/wve.gds

# The GDS step on a stream without fill must stop
check-gds-bad:
	@if klayout -b -r tools/flow_gds.py -rd gds_in=tests/cases/gds_bad_no_fill.gds -rd gds_out=$(FLOW_WORK)/gds_bad.gds; then \
	  echo "tests/cases/gds_bad_no_fill.gds: passed, but it has no fill"; exit 1; \
	else echo "tests/cases/gds_bad_no_fill.gds: fails on missing fill, as it must"; fi

# Picture of the final layout, drawn by OpenROAD from the DEF, in 128 colours to keep the file small
flow-picture:
	test -f $(FLOW_FINAL)/wve.def || { echo "flow-picture: run flow-final first"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_FINAL)/wve.def PICTURE_PNG=$(FLOW_WORK)/layout_full.png PICTURE_WIDTH=800 \
	  ADDITIONAL_LEFS="$(wildcard $(FLOW_VIEWS)/*.lef)" openroad -exit -no_splash flow/picture.tcl
	convert $(FLOW_WORK)/layout_full.png -colors 128 PNG8:doc/layout.png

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

# Spare-cell map, reach and share on the final layout; the table and picture go to doc/ only from a passing run
SPARE_MAP_RUN = MAP_DESIGN=$(FLOW_RESULTS)/6_final.odb \
	MAP_PLACE_LOG=$(FLOW_WORK)/logs/sky130hd/wve/base/3_1_place_gp_skip_io.log \
	$(FLOW_OPENROAD) -threads 2 -exit -no_splash scripts/spare_map.tcl

spare-map:
	mkdir -p $(CURDIR)/build/spares
	MAP_TABLE=$(CURDIR)/build/spares/spare_map.txt MAP_SVG=$(CURDIR)/build/spares/spare_map.svg $(SPARE_MAP_RUN)
	cp build/spares/spare_map.txt doc/spare_map.txt
	convert build/spares/spare_map.svg PNG8:doc/spare_map.png

# Each bad case must make the spare map fail on the item that it names
spare-map-bad:
	@mkdir -p $(CURDIR)/build/spares; status=0; for case in tests/cases/spare_map_bad_*.tcl; do \
	  item=$$(sed -n 's/^set expected_failure "\(.*\)"$$/\1/p' $$case); \
	  log=$(CURDIR)/build/spares/$$(basename $$case .tcl).log; \
	  MAP_EDIT=$$case $(SPARE_MAP_RUN) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^FAIL $$item:" $$log; then \
	    echo "$$case: fails on $$item, as it must"; \
	  else echo "$$case: exit $$code, no FAIL on $$item"; status=1; fi; \
	done; exit $$status

# Spare-cell map of the respin: sets free, partly used or used, and the reach of the free spares left. The
# respin keeps the base's placement, so the base's placement log still numbers the sets.
ECO_DB ?= build/eco/final/wve.def
SPARE_ECO_WORK = build/spare_map_eco
SPARE_MAP_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(FLOW_VIEWS)/*.lef)
SPARE_MAP_ECO_RUN = MAP_LEFS="$(SPARE_MAP_LEFS)" MAP_PLACE_LOG=$(FLOW_WORK)/logs/sky130hd/wve/base/3_1_place_gp_skip_io.log \
	$(FLOW_OPENROAD) -threads 2 -exit -no_splash scripts/spare_map.tcl

spare-map-eco:
	mkdir -p $(SPARE_ECO_WORK)
	MAP_DESIGN=$(ECO_DB) MAP_TABLE=$(SPARE_ECO_WORK)/spare_map_respin.txt MAP_SVG=$(SPARE_ECO_WORK)/spare_map_respin.svg \
	  $(SPARE_MAP_ECO_RUN) | tee $(SPARE_ECO_WORK)/spare_map_respin.log; exit $${PIPESTATUS[0]}
	cp $(SPARE_ECO_WORK)/spare_map_respin.txt doc/spare_map_respin.txt
	convert $(SPARE_ECO_WORK)/spare_map_respin.svg PNG8:doc/spare_map_respin.png

# A copy of the base with one spare gate input on a logic net must show that set, and no other, partly used
spare-map-eco-bad:
	mkdir -p $(SPARE_ECO_WORK)
	BAD_FROM=$(FLOW_RESULTS)/6_final.odb BAD_TO=$(SPARE_ECO_WORK)/bad_input.odb $(FLOW_OPENROAD) -threads 2 -exit -no_splash \
	  tests/cases/spare_map_eco_bad_input.tcl > $(SPARE_ECO_WORK)/bad_input_copy.log 2>&1 || { cat $(SPARE_ECO_WORK)/bad_input_copy.log; exit 1; }
	@grep "^Connected" $(SPARE_ECO_WORK)/bad_input_copy.log
	@expected="$$(sed -n 's/^set spare_set \([0-9]*\)$$/\1/p' tests/cases/spare_map_eco_bad_input.tcl) partly"; \
	MAP_DESIGN=$(SPARE_ECO_WORK)/bad_input.odb MAP_TABLE=$(SPARE_ECO_WORK)/bad_input.txt $(SPARE_MAP_ECO_RUN) \
	  > $(SPARE_ECO_WORK)/bad_input.log 2>&1 || { grep "^FAIL" $(SPARE_ECO_WORK)/bad_input.log; echo "bad_input: the map failed"; exit 1; }; \
	found="$$(awk '!/^#/ && $$1 != "set" && $$NF != "free" {print $$1, $$NF}' $(SPARE_ECO_WORK)/bad_input.txt | xargs)"; \
	if [ "$$found" = "$$expected" ]; then echo "bad_input: set $$expected used, every other set free, as it must"; \
	else echo "bad_input: sets not free: $${found:-none}; expected $$expected only"; exit 1; fi

# A copy of the base with a spare diode of another set on a free spare flop's scan output must count that flop
# free and only the diode used
spare-map-eco-bad-diode:
	mkdir -p $(SPARE_ECO_WORK)
	BAD_FROM=$(FLOW_RESULTS)/6_final.odb BAD_TO=$(SPARE_ECO_WORK)/bad_diode.odb $(FLOW_OPENROAD) -threads 2 -exit -no_splash \
	  tests/cases/spare_map_eco_bad_diode.tcl > $(SPARE_ECO_WORK)/bad_diode_copy.log 2>&1 || { cat $(SPARE_ECO_WORK)/bad_diode_copy.log; exit 1; }
	@grep "^Connected" $(SPARE_ECO_WORK)/bad_diode_copy.log
	@expected="$$(sed -n 's/^set diode_set \([0-9]*\)$$/\1/p' tests/cases/spare_map_eco_bad_diode.tcl) partly, 1 used"; \
	MAP_DESIGN=$(SPARE_ECO_WORK)/bad_diode.odb MAP_TABLE=$(SPARE_ECO_WORK)/bad_diode.txt $(SPARE_MAP_ECO_RUN) \
	  > $(SPARE_ECO_WORK)/bad_diode.log 2>&1 || { grep "^FAIL" $(SPARE_ECO_WORK)/bad_diode.log; echo "bad_diode: the map failed"; exit 1; }; \
	found="$$(awk '!/^#/ && $$1 != "set" && $$NF != "free" {print $$1, $$NF}' $(SPARE_ECO_WORK)/bad_diode.txt | xargs), $$(sed -n 's|^# Spares free/used: [0-9]*/\([0-9]*\) .*|\1|p' $(SPARE_ECO_WORK)/bad_diode.txt) used"; \
	if [ "$$found" = "$$expected" ]; then echo "bad_diode: $$found; the diode's set alone is partly used and the flop counts free, as it must"; \
	else echo "bad_diode: sets not free and spares used: $$found; expected $$expected"; exit 1; fi

# Hand-off views: LEF and netlist once, and an SDC of each mode, a Liberty model and SPEF for each corner, each
# corner in a session of its own so that no corner's delays leak into another's model, with the kit's
# maximum, nominal and minimum extraction rules at the slow, typical and fast corners. The database, DEF,
# GDS and folder default to the base's finished layout. The checksums of the database, DEF, GDS and
# parasitics are kept in database.txt, and the run fails if any changes while it reads them.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_DB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(FLOW_FINAL)/wve.def
HANDOFF_GDS ?= $(FLOW_FINAL)/wve.gds
HANDOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/full/parasitics
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_MODE_SDC = $(CURDIR)/constraints/wve_$(1).sdc
HANDOFF_SRAM_LIBS = $(wildcard $(FLOW_VIEWS)/*.lib)
HANDOFF_RC_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(FLOW_VIEWS)/*.lef)

# The project's SDC of each mode counts the port budgets from the register clock pin that the sign-off
# command's at_mean_arrival picks near the mean clock arrival at each corner. Each corner's hand-off SDC is
# that SDC as openroad writes it back on the final DEF with the sign-off run's parasitics, the way the
# sign-off times it, so it holds the signed-off reference pins and reads on its own. laypnr picks other
# pins on the same parasitics, so it writes only the models, from a copy of the func SDC without the
# driving cells, which would add the slow library's input buffer to every arc. No model is written in
# shift mode, so its SDC has no such copy.
HANDOFF_SLACK = SLACK_CORNER=$(1) SLACK_LEFS="$(HANDOFF_LEFS)" SLACK_DEF=$(HANDOFF_DEF) \
	SLACK_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(HANDOFF_SRAM_LIBS)" \
	SLACK_SPEF=$(HANDOFF_SPEF_DIR)/$(1).spef
HANDOFF_SLACK_RUN = openroad -threads 4 -exit -no_splash scripts/sdc_slack.tcl

handoff:
	test -f $(HANDOFF_DB) && test -f $(HANDOFF_DEF) && test -f $(HANDOFF_GDS) \
	  || { echo "handoff: no $(HANDOFF_DB), $(HANDOFF_DEF) or $(HANDOFF_GDS), build the layout first"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do test $(HANDOFF_SPEF_DIR)/$$corner.spef -nt $(HANDOFF_DEF) \
	  || { echo "handoff: no $(HANDOFF_SPEF_DIR)/$$corner.spef newer than $(HANDOFF_DEF), run the sign-off first"; exit 1; }; done
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/database.txt $(HANDOFF_DIR)/*.sdc
	sha256sum $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(patsubst %,$(HANDOFF_SPEF_DIR)/%.spef,$(HANDOFF_CORNERS)) \
	  > $(HANDOFF_DIR)/database.start
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/wve.gds

# Write each mode's SDC for each corner, and the func SDC's copy for the models
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  sdc=$(HANDOFF_DIR)/wve_$${mode}_$$corner.sdc; log=$(HANDOFF_DIR)/sdc_$${mode}_$$corner.log; \
	  echo "handoff: $$mode SDC at $$corner"; \
	  $(call HANDOFF_SLACK,$$corner) SLACK_MODE=$$mode SLACK_SDC=$(call HANDOFF_MODE_SDC,$$mode) SLACK_TREE_BUILT=1 SLACK_WRITE_SDC=$$sdc.written \
	    $(HANDOFF_SLACK_RUN) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q '^set_driving_cell ' $$sdc.written || { echo "handoff: $$sdc.written has no driving cells"; exit 1; }; \
	  { echo "# wve, $$mode mode at $$corner: $(patsubst $(CURDIR)/%,%,$(call HANDOFF_MODE_SDC,$$mode)) with its port budgets' reference pins resolved,"; \
	    echo "# written back by openroad on the final layout with the sign-off parasitics (make handoff)"; \
	    cat $$sdc.written; } > $$sdc; \
	  if [ $$mode = func ]; then \
	    { echo "# wve_func_$$corner.sdc without its driving cells, from which wve_$$corner.lib was written (make handoff)"; \
	      grep -v '^set_driving_cell ' $$sdc.written; } > $(HANDOFF_DIR)/wve_func_views_$$corner.sdc; fi; \
	  rm $$sdc.written; done; done

# Write the views, one laypnr run for each corner
	first=1; for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in ss*) rc=max;; tt*) rc=nom;; *) rc=min;; esac; \
	  HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_FIRST=$$first \
	  HANDOFF_CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	  HANDOFF_MACRO_LIBS="$(HANDOFF_SRAM_LIBS)" HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/wve_func_views_$$corner.sdc HANDOFF_RC_RULES=$(HANDOFF_RC_DIR)/rules.openrcx.sky130A.$$rc.calibre \
	  $(FLOW_OPENROAD) -threads 4 -exit -no_splash tools/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  first=0; done
	sha256sum $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(patsubst %,$(HANDOFF_SPEF_DIR)/%.spef,$(HANDOFF_CORNERS)) \
	  | cmp -s - $(HANDOFF_DIR)/database.start \
	  || { echo "handoff: the layout or its parasitics changed during the run, so the views mix two layouts"; exit 1; }
	mv $(HANDOFF_DIR)/database.start $(HANDOFF_DIR)/database.txt
	ls -l $(HANDOFF_DIR)

# Check that each corner's SDC gives the project SDC's slack
	$(MAKE) --no-print-directory handoff-sdc-check

# Hand-off views of the respin, from the ECO's routed and filled database, its DEF and GDS, and the parasitics
# of the respin's sign-off run. The respin keeps the base's outline, pins and LEF, so its LEF is compared with
# that of the base's views, which must have been written from the database that the respin was made on.
HANDOFF_ECO_DIR = $(CURDIR)/build/handoff_eco
HANDOFF_ECO_SPEF_DIR ?= $(SIGNOFF_OUT)/eco_full/parasitics

handoff-eco:
	@test -f $(HANDOFF_DIR)/wve.lef && test -f $(HANDOFF_DIR)/database.txt \
	  || { echo "handoff-eco: no base views in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	@base_sum=$$(sha256sum < $(ECO_BASE_DB) | cut -c1-64); \
	if [ "$$(head -1 $(HANDOFF_DIR)/database.txt | cut -c1-64)" != "$$base_sum" ]; then \
	  echo "handoff-eco: the base views in $(HANDOFF_DIR) are not of $(ECO_BASE_DB), run make handoff first"; exit 1; fi
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_DB=$(abspath $(ECO_FLOW)/2_route.odb) \
	  HANDOFF_DEF=$(abspath $(ECO_FINAL)/wve.def) HANDOFF_GDS=$(abspath $(ECO_FINAL)/wve.gds) \
	  HANDOFF_SPEF_DIR=$(HANDOFF_ECO_SPEF_DIR)
	@if cmp -s $(HANDOFF_DIR)/wve.lef $(HANDOFF_ECO_DIR)/wve.lef; then \
	  echo "handoff-eco: wve.lef of the respin is the same as the base's ($(HANDOFF_DIR)/wve.lef)"; \
	else diff $(HANDOFF_DIR)/wve.lef $(HANDOFF_ECO_DIR)/wve.lef | head -20; \
	  echo "handoff-eco: wve.lef of the respin differs from the base's"; exit 1; fi

# Clock report on a database of the flow (or a DEF, with the LEFs), in one session of two threads for each
# mode and corner. The estimate at global route takes the flow's own wire values.
CLOCK_DESIGN ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
CLOCK_REPORT_CMD = CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_VIEWS=$(FLOW_VIEWS) \
	CLOCK_LEFS="$(CLOCK_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CLOCK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(FLOW_VIEWS)/*.lef)" \
	CLOCK_RC=$(CURDIR)/tools/flow_rc.tcl PLATFORM_DIR=$(CLOCK_PLATFORM) \
	$(FLOW_OPENROAD) -threads 2 -exit -no_splash scripts/clock_report.tcl

# Reach of the two late changes to the free spares, on the routed database
LATE_CHANGE_WORK = $(CURDIR)/build/late_change
LATE_CHANGE_RUN = LATE_CHANGE_DESIGN=$(FLOW_RESULTS)/5_route.odb $(FLOW_OPENROAD) -threads 2 -exit -no_splash scripts/late_change_reach.tcl

late-change-reach:
	mkdir -p $(LATE_CHANGE_WORK)
	LATE_CHANGE_TABLE=$(CURDIR)/runs/late_change_reach.txt $(LATE_CHANGE_RUN) | tee $(LATE_CHANGE_WORK)/late_change_reach.log; exit $${PIPESTATUS[0]}

# Each bad case must make the reach check fail on the item that it names
late-change-reach-bad:
	@mkdir -p $(LATE_CHANGE_WORK); status=0; for case in tests/cases/late_change_bad_*.tcl; do \
	  item=$$(sed -n 's/^set expected_failure "\(.*\)"$$/\1/p' $$case); name=$$(basename $$case .tcl); \
	  LATE_CHANGE_EDIT=$$case LATE_CHANGE_TABLE=$(LATE_CHANGE_WORK)/$$name.txt $(LATE_CHANGE_RUN) > $(LATE_CHANGE_WORK)/$$name.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^FAIL $$item:" $(LATE_CHANGE_WORK)/$$name.log; then echo "$$case: fails on $$item, as it must"; \
	  else echo "$$case: exit $$code, no FAIL on $$item"; status=1; fi; done; exit $$status
