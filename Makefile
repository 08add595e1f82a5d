# Write-verify engine build

SHELL := /bin/bash
export TMPDIR ?= /tmp

include tools/flow.mk
include tools/flow_laypnr.mk
include tools/flow_eco.mk
include scripts/xor.mk
include scripts/power.mk

SIGNOFF_CONFIG = signoff/wve.toml
SIGNOFF_ECO_CONFIG = signoff/wve_eco.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_FLAGS ?=

.PHONY: all lint unit views synth synth-hier synth-timing eqcheck eqcheck-fault bench mutants early check-flow check-flow-bad check-model ci signoff eqcheck-routed gate-copy-merge-bad gate-copy-cone-bad flop-copy-merge-bad scan-flush scan-flush-bad four-state four-state-bad bench-inject clock-report clock-report-bad

all: synth

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
		-Irtl --top-module wve $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		$$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
		$$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
		-Wno-fatal 2>&1 | tee build/lint.log | tail -5

# Unit benches
unit:
	tests/unit/run_unit.sh
	tests/unit/regs_run.sh
	tests/unit/ctrl_run.sh

# Run-time SRAM views
views:
	$(VIEWS_CMD)

# Synthesis
synth: views
	$(SYNTH_CMD)

synth-hier: views
	$(SYNTH_HIER_CMD)

synth-timing: synth
	$(SYNTH_TIMING_CMD)

# Equivalence of the netlist with the RTL
eqcheck: synth
	$(EQCHECK_CMD)

eqcheck-fault: synth
	$(EQCHECK_FAULT_CMD)

# Testbench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Protocol models, outside CI
-include model/model.mk
include eco/rtl.mk
include tools/mutant_proof.mk

# Mutants through the sign-off command
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# Constraints and taps on the placed design
early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/def/3_place.def --out $(SIGNOFF_OUT)/early

# Routed flow against the open items
check-flow:
	python3 scripts/check_flow.py --logs $(FLOW_WORK)/logs/sky130hd/wve/base --reports $(FLOW_WORK)/reports/sky130hd/wve/base

check-flow-bad:
	! python3 scripts/check_flow.py --logs tests/cases/flow_bad
	! python3 scripts/check_flow.py --logs tests/cases/flow_bad_repair --reports tests/cases/flow_bad_repair

# Reference model self-test and vector freshness
check-model:
	python3 model/test_ref.py
	! python3 model/test_ref.py --extra tests/cases/model_ref_wrong_expect.txt
	python3 model/gen_vectors.py --check

# Continuous integration, the test command of the README
ci:
	@echo "ci: reference model"
	$(MAKE) check-model
	@echo "ci: lock, design, testbench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench
	@echo "ci: four-state reset simulation and bench bad cases"
	$(MAKE) four-state
	$(MAKE) four-state-bad
	$(MAKE) bench-inject
	@echo "ci: respin testbench on the patched copy, with its bad cases"
	$(MAKE) eco-src
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-eco-bench
	$(MAKE) signoff-run-bad
	$(MAKE) eco-src-bad
	$(MAKE) eco-bench-bad
	$(MAKE) eco-model-bad
	@echo "ci: layer XOR on small layouts"
	$(MAKE) gds-xor-bad
	@echo "ci: synthesis and equivalence"
	$(MAKE) synth
	$(MAKE) eqcheck
	@echo "ci: layout through detailed routing"
	$(MAKE) flow-route
	@echo "ci: early sign-off on the placed design"
	$(MAKE) early
	@echo "ci: floorplan and scan targets"
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	@echo "ci: routed flow"
	$(MAKE) check-flow
	$(MAKE) check-flow-bad
	@echo "ci: late changes against the spares"
	$(MAKE) late-change-reach
	$(MAKE) late-change-reach-bad
	@echo "ci: routed netlist against the RTL"
	$(MAKE) eqcheck-routed
	$(MAKE) gate-copy-merge-bad
	$(MAKE) gate-copy-cone-bad
	$(MAKE) flop-copy-merge-bad
	@echo "ci: scan shift through every chain"
	$(MAKE) scan-flush
	$(MAKE) scan-flush-bad

# Equivalence of the last netlist of the flow with the RTL
eqcheck-routed:
	$(ROUTED_NETLIST_CMD)
	$(EQCHECK_ROUTED_CMD)

# A clock gate copy with another gate's enable must stop the merge before the routed equivalence check
gate-copy-merge-bad:
	@mkdir -p build/flow/eqcheck_bad; \
	python3 tests/cases/gate_copy_bad_enable.py $(ROUTED_NETLIST) build/flow/eqcheck_bad/bad_copy.v || exit 1; \
	python3 scripts/merge_gate_copies.py build/flow/eqcheck_bad/bad_copy.v build/flow/eqcheck_bad/merged.v \
	  > build/flow/eqcheck_bad/merge.log 2>&1; code=$$?; cat build/flow/eqcheck_bad/merge.log; \
	if [ $$code -ne 0 ] && grep -q "^FAIL copy: .* GATE:" build/flow/eqcheck_bad/merge.log; then \
	  echo "gate copy with another enable: refused, as it must be"; else echo "gate copy with another enable: exit $$code, not refused"; exit 1; fi

# A rebuilt copy whose enable is another function than its gate's, from the same nets, must stop the merge too
gate-copy-cone-bad:
	@mkdir -p build/flow/eqcheck_bad; \
	python3 tests/cases/gate_copy_bad_cone.py $(ROUTED_NETLIST) build/flow/eqcheck_bad/bad_cone.v || exit 1; \
	python3 scripts/merge_gate_copies.py build/flow/eqcheck_bad/bad_cone.v build/flow/eqcheck_bad/merged_cone.v \
	  > build/flow/eqcheck_bad/merge_cone.log 2>&1; code=$$?; cat build/flow/eqcheck_bad/merge_cone.log; \
	if [ $$code -ne 0 ] && grep -q "^FAIL copy: .* GATE:" build/flow/eqcheck_bad/merge_cone.log; then \
	  echo "gate copy with another function of its enable: refused, as it must be"; \
	else echo "gate copy with another function of its enable: exit $$code, not refused"; exit 1; fi

# A spare flop copy on another reset must stop the flop copy merge before the respin's routed equivalence check
flop-copy-merge-bad:
	@mkdir -p build/flow/eqcheck_bad; \
	python3 tests/cases/flop_copy_bad_reset.py $(ROUTED_NETLIST) build/flow/eqcheck_bad/bad_flop.v || exit 1; \
	python3 scripts/merge_flop_copies.py build/flow/eqcheck_bad/bad_flop.v build/flow/eqcheck_bad/merged_flop.v \
	  > build/flow/eqcheck_bad/merge_flop.log 2>&1; code=$$?; cat build/flow/eqcheck_bad/merge_flop.log; \
	if [ $$code -ne 0 ] && grep -q "^FAIL copy: .* RESET_B:" build/flow/eqcheck_bad/merge_flop.log; then \
	  echo "flop copy on another reset: refused, as it must be"; else echo "flop copy on another reset: exit $$code, not refused"; exit 1; fi

# Scan shift through every chain of the routed netlist
scan-flush:
	$(ROUTED_NETLIST_CMD)
	tools/scan_flush.sh $(ROUTED_NETLIST)

scan-flush-bad:
	tools/scan_flush.sh --case tests/cases/scan_bad_sce.txt $(ROUTED_NETLIST)
	tools/scan_flush.sh --case tests/cases/scan_bad_link.txt $(ROUTED_NETLIST)

# Four-state reset simulation and the testbench's own bad cases
four-state:
	tools/four_state.sh

four-state-bad:
	! tools/four_state.sh tests/cases/bench_four_state_unwritten_regions.args

bench-inject:
	tools/bench_case.sh tests/cases/bench_inject_error.args fail

# Clock tree report on the final layout, with the sign-off run's extracted parasitics
CLOCK_REPORT_DIR = build/clock_report
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/full/parasitics
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Clock tree targets, judged at the slow corner in functional mode
CLOCK_JUDGE_CORNER ?= ss_100C_1v60
CLOCK_JUDGE_MODE ?= func
CLOCK_SKEW_MAX_clk ?= 0.30
CLOCK_INSERTION_MAX_clk ?= 4.46
CLOCK_SKEW_MAX_hclk ?= 0.10
CLOCK_SRAM_OFFSET_MAX ?= 0.15

# Spare hclk flops against hclk's functional registers, bounds derived in the specification (Clock tree)
CLOCK_SPARE_SETUP_CORNER ?= ss_100C_1v60
CLOCK_SPARE_HOLD_CORNER ?= ff_n40C_1v95
CLOCK_SPARE_SETUP_MAX_hclk ?= 9.5
CLOCK_SPARE_LATE_MAX_hclk ?= 0.10
CLOCK_SPARE_EARLY_MAX_hclk ?= 0.10
CLOCK_LIMITS = CLOCK_JUDGE_CORNER=$(CLOCK_JUDGE_CORNER) CLOCK_JUDGE_MODE=$(CLOCK_JUDGE_MODE) \
	CLOCK_SKEW_MAX_clk=$(CLOCK_SKEW_MAX_clk) CLOCK_INSERTION_MAX_clk=$(CLOCK_INSERTION_MAX_clk) \
	CLOCK_SKEW_MAX_hclk=$(CLOCK_SKEW_MAX_hclk) CLOCK_SRAM_OFFSET_MAX=$(CLOCK_SRAM_OFFSET_MAX) \
	CLOCK_SPARE_SETUP_CORNER=$(CLOCK_SPARE_SETUP_CORNER) CLOCK_SPARE_HOLD_CORNER=$(CLOCK_SPARE_HOLD_CORNER) \
	CLOCK_SPARE_SETUP_MAX_hclk=$(CLOCK_SPARE_SETUP_MAX_hclk) CLOCK_SPARE_LATE_MAX_hclk=$(CLOCK_SPARE_LATE_MAX_hclk) \
	CLOCK_SPARE_EARLY_MAX_hclk=$(CLOCK_SPARE_EARLY_MAX_hclk)

clock-report:
	mkdir -p $(CLOCK_REPORT_DIR)
	rm -f $(CLOCK_REPORT_DIR)/clock_report.*
	@set -o pipefail; status=0; for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=constraints/wve_$$mode.sdc CLOCK_PARASITICS=spef CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	    CLOCK_TABLE=$(CLOCK_REPORT_DIR)/clock_report.txt $(CLOCK_LIMITS) $(CLOCK_REPORT_CMD) 2>&1 | tee $(CLOCK_REPORT_DIR)/$$mode.$$corner.log || status=1; \
	done; done; cat $(CLOCK_REPORT_DIR)/clock_report.txt; exit $$status

# Early clock report on the database at global route, with the flow's wire estimate in place of extraction
.PHONY: clock-report-grt
CLOCK_GRT_CORNERS = ss_100C_1v60 ff_n40C_1v95

clock-report-grt: CLOCK_DESIGN = $(FLOW_RESULTS)/5_1_grt.odb
clock-report-grt:
	mkdir -p $(CLOCK_REPORT_DIR)
	rm -f $(CLOCK_REPORT_DIR)/clock_report_grt.*
	@set -o pipefail; status=0; for corner in $(CLOCK_GRT_CORNERS); do \
	  CLOCK_MODE=func CLOCK_CORNER=$$corner CLOCK_SDC=constraints/wve_func.sdc CLOCK_PARASITICS=global_route \
	    CLOCK_TABLE=$(CLOCK_REPORT_DIR)/clock_report_grt.txt $(CLOCK_LIMITS) $(CLOCK_REPORT_CMD) 2>&1 | tee $(CLOCK_REPORT_DIR)/grt.$$corner.log || status=1; \
	done; cat $(CLOCK_REPORT_DIR)/clock_report_grt.txt; exit $$status

# Each bad case must make the report fail on the item that it names. The cases run and are judged at the
# typical corner. A missing parasitics file must fail too, and so must the early report on the database
# of the tree stage, which has no global routes.
clock-report-bad:
	@mkdir -p $(CLOCK_REPORT_DIR); rm -f $(CLOCK_REPORT_DIR)/bad_cases.*; status=0; \
	for case in tests/cases/clock_report_bad_*.tcl; do \
	  item=$$(sed -n 's/^set expected_failure "\(.*\)"$$/\1/p' $$case); log=$(CLOCK_REPORT_DIR)/$$(basename $$case .tcl).log; \
	  CLOCK_MODE=func CLOCK_CORNER=tt_025C_1v80 CLOCK_SDC=constraints/wve_func.sdc CLOCK_PARASITICS=spef CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	    CLOCK_TABLE=$(CLOCK_REPORT_DIR)/bad_cases.txt CLOCK_EDIT=$$case $(CLOCK_LIMITS) CLOCK_JUDGE_CORNER=tt_025C_1v80 \
	    CLOCK_SPARE_SETUP_CORNER=tt_025C_1v80 CLOCK_SPARE_HOLD_CORNER=tt_025C_1v80 \
	    $(CLOCK_REPORT_CMD) > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^FAIL $$item:" $$log; then echo "$$case: fails on $$item, as it must"; \
	  else echo "$$case: exit $$code, no FAIL on $$item"; status=1; fi; \
	done; \
	log=$(CLOCK_REPORT_DIR)/bad_no_parasitics.log; \
	CLOCK_MODE=func CLOCK_CORNER=tt_025C_1v80 CLOCK_SDC=constraints/wve_func.sdc CLOCK_PARASITICS=spef \
	  CLOCK_SPEF_DIR=$(CLOCK_REPORT_DIR)/no_parasitics CLOCK_TABLE=$(CLOCK_REPORT_DIR)/bad_cases.txt $(CLOCK_LIMITS) \
	  $(CLOCK_REPORT_CMD) > $$log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q "^FAIL parasitics: .*tt_025C_1v80.spef is missing" $$log; then \
	  echo "missing parasitics: fails, as it must"; else echo "missing parasitics: exit $$code, no FAIL"; status=1; fi; \
	log=$(CLOCK_REPORT_DIR)/bad_no_global_routes.log; \
	$(MAKE) --no-print-directory clock-report-grt CLOCK_DESIGN=$(FLOW_RESULTS)/4_cts.odb \
	  CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR)/no_global_routes > $$log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q "^FAIL parasitics: global-route estimate" $$log; then \
	  echo "estimate without global routes: fails, as it must"; else echo "estimate without global routes: exit $$code, no FAIL"; status=1; fi; \
	exit $$status

# Whole sign-off run of one configuration
# SIGNOFF OPEN and SIGNOFF PARTIAL end with exit 0 but are not signed off, so the step passes on the
# verdict line SIGNOFF PASS alone, and fails without a verdict line. signoff-verdict judges the log
# RUN_LOG alone, which may be a recorded one.
RUN_CONFIG ?= $(SIGNOFF_CONFIG)
RUN_OUT ?= $(SIGNOFF_OUT)/full
RUN_LOG ?= $(RUN_OUT).log
SIGNOFF_VERDICT = verdict=$$(grep '^SIGNOFF ' $(1) | tail -1); \
	case "$$verdict" in \
	  "SIGNOFF PASS "*) echo "signoff-run: $(RUN_CONFIG): $$verdict";; \
	  "") echo "signoff-run: $(RUN_CONFIG): no verdict line in $(1)"; exit 1;; \
	  *) echo "signoff-run: $(RUN_CONFIG) is not signed off: $$verdict"; exit 1;; \
	esac

.PHONY: signoff-run signoff-verdict signoff-run-bad

signoff-run:
	mkdir -p $(dir $(RUN_OUT))
	signoff run $(RUN_CONFIG) $(SIGNOFF_FLAGS) --out $(RUN_OUT) | tee $(RUN_OUT).log
	@$(call SIGNOFF_VERDICT,$(RUN_OUT).log)

signoff-verdict:
	@test -f $(RUN_LOG) || { echo "signoff-run: no log $(RUN_LOG)"; exit 1; }
	@$(call SIGNOFF_VERDICT,$(RUN_LOG))

# A run of the design check alone ends SIGNOFF PARTIAL and must fail the step. The case takes the design
# check because it needs no lock: in a checkout with no lock folder beside it, a lock-only run judges
# nothing and ends SIGNOFF FAIL. SIGNOFF_BAD_LOG gives a recorded log to judge in place of the run, and
# one that ends SIGNOFF PASS must make this target fail.
SIGNOFF_BAD_LOG ?=

signoff-run-bad:
	@log=$(SIGNOFF_OUT)/run_bad.txt; mkdir -p $(SIGNOFF_OUT); \
	if [ -n "$(SIGNOFF_BAD_LOG)" ]; then judged="the log $(SIGNOFF_BAD_LOG)"; \
	  $(MAKE) --no-print-directory signoff-verdict RUN_LOG=$(SIGNOFF_BAD_LOG) > $$log 2>&1; code=$$?; \
	else judged="a design-only run"; \
	  $(MAKE) --no-print-directory signoff-run RUN_OUT=$(SIGNOFF_OUT)/run_bad SIGNOFF_FLAGS="--only design" > $$log 2>&1; code=$$?; \
	fi; \
	if [ $$code -ne 0 ] && grep -q "is not signed off: SIGNOFF PARTIAL" $$log; then \
	  echo "signoff-run on $$judged: fails on SIGNOFF PARTIAL, as it must"; \
	else tail -5 $$log; echo "signoff-run on $$judged: exit $$code, not the failure on SIGNOFF PARTIAL"; exit 1; fi

# Hand-off SDC of each mode and corner against the project's SDC, on the finished layout with the sign-off
# run's parasitics, each SDC in an openroad run of its own. The worst setup and hold slack, the 300 worst
# endpoints of either SDC and every endpoint must agree within 1 ps. The hand-off SDC must source nothing,
# call none of the sign-off command's procedures and read without a warning.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)_check
HANDOFF_CHECK_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_LIMITS = SLACK_TOLERANCE=0.001 SLACK_WORST_COUNT=300
HANDOFF_CHECK_BAD = tests/cases/handoff_sdc_bad_input_delay.sed tests/cases/handoff_sdc_bad_shift_scan_delay.sed

.PHONY: handoff-sdc-check handoff-sdc-check-bad

handoff-sdc-check:
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $(HANDOFF_CHECK_DIR)/*.row
	@status=0; $(MAKE) --no-print-directory -j3 $(addprefix handoff-sdc-check-,$(HANDOFF_CORNERS)) || status=1; \
	echo "handoff-sdc-check: slack in ns under constraints/wve_MODE.sdc and $(HANDOFF_CHECK_SDC_DIR)/wve_MODE_CORNER.sdc"; \
	echo "mode corner setup_project setup_handoff difference worst_300 all hold_project hold_handoff difference worst_300 all verdict"; \
	for mode in $(HANDOFF_CHECK_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  cat $(HANDOFF_CHECK_DIR)/$${mode}_$$corner.row 2>/dev/null || echo "$$mode $$corner no comparison FAIL"; done; done \
	  | tee $(HANDOFF_CHECK_DIR)/slack.txt; \
	exit $$status

# Check each mode at one corner, going on to the next mode after a failure
handoff-sdc-check-%:
	@status=0; for mode in $(HANDOFF_CHECK_MODES); do \
	  echo "handoff-sdc-check: $$mode $* starts"; \
	  sdc=$(HANDOFF_CHECK_SDC_DIR)/wve_$${mode}_$*.sdc; project=$(call HANDOFF_MODE_SDC,$$mode); \
	  name=$${mode}_$*; log=$(HANDOFF_CHECK_DIR)/handoff_$$name.log; \
	  test -f $$sdc || { echo "FAIL input: $$sdc is missing"; status=1; continue; }; \
	  if grep -nE '^[[:space:]]*source|at_mean_arrival|mean_clock_arrival|clock_tree_built' $$sdc; then \
	    echo "FAIL sdc: $$sdc sources a file or calls the sign-off command's procedures"; status=1; continue; fi; \
	  $(call HANDOFF_SLACK,$*) SLACK_MODE=$$mode SLACK_SDC=$$project SLACK_TREE_BUILT=1 SLACK_TABLE=$(HANDOFF_CHECK_DIR)/project_$$name.txt \
	    $(HANDOFF_SLACK_RUN) > $(HANDOFF_CHECK_DIR)/project_$$name.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECK_DIR)/project_$$name.log; echo "FAIL project: $$mode $* could not be timed under $$project"; status=1; continue; }; \
	  $(call HANDOFF_SLACK,$*) SLACK_MODE=$$mode SLACK_SDC=$$sdc SLACK_TREE_BUILT=0 SLACK_TABLE=$(HANDOFF_CHECK_DIR)/handoff_$$name.txt \
	    SLACK_AGAINST=$(HANDOFF_CHECK_DIR)/project_$$name.txt SLACK_REPORT=$(HANDOFF_CHECK_DIR)/$$name.row $(HANDOFF_CHECK_LIMITS) \
	    $(HANDOFF_SLACK_RUN) > $$log 2>&1 || status=1; \
	  grep "^FAIL\|^Slack: PASS\|^Slack: .* failures" $$log || tail -3 $$log; \
	  if grep '^\[WARNING STA\|^\[ERROR' $$log; then echo "FAIL sdc: $$sdc reads with warnings"; status=1; fi; \
	done; exit $$status

# A copy of the slow corner's hand-off SDC of the mode that a case names, with one input delay changed, must
# fail the comparison on the item that the case names
handoff-sdc-check-bad:
	@status=0; corner=ss_100C_1v60; for case in $(HANDOFF_CHECK_BAD); do \
	  mode=$$(sed -n 's/^# mode: //p' $$case); item=$$(sed -n 's/^# expected failure: //p' $$case); \
	  if [ -z "$$mode" ] || [ -z "$$item" ]; then echo "$$case: no mode or expected failure named"; status=1; continue; fi; \
	  bad=$(HANDOFF_CHECK_DIR)/bad_$$(basename $$case .sed); mkdir -p $$bad; \
	  sed -f $$case $(HANDOFF_DIR)/wve_$${mode}_$$corner.sdc > $$bad/wve_$${mode}_$$corner.sdc || { status=1; continue; }; \
	  if diff $(HANDOFF_DIR)/wve_$${mode}_$$corner.sdc $$bad/wve_$${mode}_$$corner.sdc; then echo "$$case changed nothing"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory handoff-sdc-check-$$corner HANDOFF_CHECK_MODES=$$mode HANDOFF_CHECK_DIR=$$bad HANDOFF_CHECK_SDC_DIR=$$bad \
	    > $$bad/check.log 2>&1; \
	  code=$$?; grep "^FAIL" $$bad/check.log; \
	  if [ $$code -ne 0 ] && grep -q "^FAIL $$item: $$mode $$corner:" $$bad/check.log; then \
	    echo "$$case: fails on $$item, as it must"; \
	  else echo "$$case: exit $$code, no FAIL on $$item"; status=1; fi; \
	done; exit $$status

# Whole sign-off of both revisions from a clean build, with the project's own scripts; outside CI. The
# base is built first, since the respin is made on its routed database. Every later step runs even when
# one before it failed, and the target fails at the end if any did. A step writes its name to the list of
# failures rather than ending the recipe, and each step has a line of its own, so that make -n prints the
# sign-off runs instead of starting them.
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed_steps.txt

signoff:
	$(MAKE) synth
	$(MAKE) flow-final
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_FAILED)

# Base
	$(MAKE) signoff-run RUN_CONFIG=$(SIGNOFF_CONFIG) RUN_OUT=$(SIGNOFF_OUT)/full || echo "signoff run $(SIGNOFF_CONFIG)" >> $(SIGNOFF_FAILED)
	$(MAKE) signoff-run-bad || echo signoff-run-bad >> $(SIGNOFF_FAILED)
	$(MAKE) four-state || echo four-state >> $(SIGNOFF_FAILED)
	$(MAKE) check-floorplan || echo check-floorplan >> $(SIGNOFF_FAILED)
	$(MAKE) check-flow || echo check-flow >> $(SIGNOFF_FAILED)
	$(MAKE) scan-flush || echo scan-flush >> $(SIGNOFF_FAILED)
	$(MAKE) flow-picture || echo flow-picture >> $(SIGNOFF_FAILED)
	$(MAKE) spare-map || echo spare-map >> $(SIGNOFF_FAILED)
	$(MAKE) spare-map-bad || echo spare-map-bad >> $(SIGNOFF_FAILED)
	$(MAKE) late-change-reach || echo late-change-reach >> $(SIGNOFF_FAILED)
	$(MAKE) clock-report || echo clock-report >> $(SIGNOFF_FAILED)
	$(MAKE) clock-report-bad || echo clock-report-bad >> $(SIGNOFF_FAILED)
	$(MAKE) power-breakdown || echo power-breakdown >> $(SIGNOFF_FAILED)
	$(MAKE) power-breakdown-bad || echo power-breakdown-bad >> $(SIGNOFF_FAILED)
	$(MAKE) handoff || echo handoff >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-sdc-check-bad || echo handoff-sdc-check-bad >> $(SIGNOFF_FAILED)

# Respin; the copy, synthesis and equivalence go in one call so that the synthesis runs once
	$(MAKE) eco-src eco-synth eco-eqcheck || echo "eco-src eco-synth eco-eqcheck" >> $(SIGNOFF_FAILED)
	$(MAKE) eco-layout || echo eco-layout >> $(SIGNOFF_FAILED)
	$(MAKE) eco-report || echo eco-report >> $(SIGNOFF_FAILED)
	$(MAKE) signoff-run RUN_CONFIG=$(SIGNOFF_ECO_CONFIG) RUN_OUT=$(SIGNOFF_OUT)/eco_full || echo "signoff run $(SIGNOFF_ECO_CONFIG)" >> $(SIGNOFF_FAILED)
	$(MAKE) power-breakdown POWER_TABLE=$(SIGNOFF_OUT)/eco_full/power/instances.tsv POWER_DESIGN=$(ECO_FINAL)/wve.def \
	  POWER_CONFIG=$(SIGNOFF_ECO_CONFIG) POWER_OUT=build/power/breakdown_eco.txt || echo power-breakdown-eco >> $(SIGNOFF_FAILED)
	$(MAKE) gds-xor || echo gds-xor >> $(SIGNOFF_FAILED)
	$(MAKE) gds-xor-bad || echo gds-xor-bad >> $(SIGNOFF_FAILED)
	$(MAKE) spare-map-eco || echo spare-map-eco >> $(SIGNOFF_FAILED)
	$(MAKE) spare-map-eco-bad || echo spare-map-eco-bad >> $(SIGNOFF_FAILED)
	$(MAKE) spare-map-eco-bad-diode || echo spare-map-eco-bad-diode >> $(SIGNOFF_FAILED)
	$(MAKE) eco-map-bad || echo eco-map-bad >> $(SIGNOFF_FAILED)
	$(MAKE) gatesim-start || echo gatesim-start >> $(SIGNOFF_FAILED)
	$(MAKE) gatesim-start-bad || echo gatesim-start-bad >> $(SIGNOFF_FAILED)
	$(MAKE) eco-eqcheck-routed || echo eco-eqcheck-routed >> $(SIGNOFF_FAILED)
	$(MAKE) flop-copy-merge-bad || echo flop-copy-merge-bad >> $(SIGNOFF_FAILED)
	$(MAKE) eco-mutant16-proof-bad || echo eco-mutant16-proof-bad >> $(SIGNOFF_FAILED)
	$(MAKE) eco-mutant16-proof || echo eco-mutant16-proof >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-eco || echo handoff-eco >> $(SIGNOFF_FAILED)

# Report the failed steps
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

# Start-state runs of the respin's routed netlist (random and all-ones flops), with the patched testbench's models
GATESIM_NETLIST ?= build/eco/final/wve.routed.v
GATESIM_TB = build/eco/src/tb

.PHONY: gatesim-start gatesim-start-base gatesim-start-bad

gatesim-start: eco-src
	tools/gatesim_start.sh --tb $(GATESIM_TB) $(GATESIM_NETLIST)

# The base revision's routed netlist, where CTRL bit 3 reads 0 and ignores writes
gatesim-start-base:
	tools/gatesim_start.sh --base $(ROUTED_NETLIST)

# The NO_LATE_CANCEL flop with its reset pin tied high must fail the run
gatesim-start-bad: eco-src
	tools/gatesim_start.sh --tb $(GATESIM_TB) --case tests/cases/gatesim_bad_reset_tied.py $(GATESIM_NETLIST)
