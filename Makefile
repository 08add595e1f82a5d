# Write-verify engine build

SHELL := /bin/bash
export TMPDIR ?= /tmp

include tools/flow.mk
include tools/flow_laypnr.mk

SIGNOFF_CONFIG = signoff/wve.toml
SIGNOFF_OUT = build/signoff

.PHONY: all lint unit views synth synth-hier synth-timing eqcheck eqcheck-fault bench mutants early check-flow check-flow-bad check-model ci signoff eqcheck-routed scan-flush scan-flush-bad four-state four-state-bad bench-inject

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

# Mutants through the sign-off command
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# Constraints and taps on the placed design
early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/def/3_place.def --out $(SIGNOFF_OUT)/early

# Routed flow against the open items
check-flow:
	python3 scripts/check_flow.py --logs $(FLOW_WORK)/logs/sky130hd/wve/base

check-flow-bad:
	! python3 scripts/check_flow.py --logs tests/cases/flow_bad

# Reference model self-test and vector freshness
check-model:
	python3 model/test_ref.py
	! python3 model/test_ref.py --extra tests/cases/model_ref_wrong_expect.txt
	python3 model/gen_vectors.py --check

# Continuous integration, the test command of the README
ci:
	@echo "ci: reference model"
	$(MAKE) check-model
	@echo "ci: lock, design, testbench and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci-bench
	@echo "ci: four-state reset simulation and bench bad cases"
	$(MAKE) four-state
	$(MAKE) four-state-bad
	$(MAKE) bench-inject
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
	@echo "ci: routed netlist against the RTL"
	$(MAKE) eqcheck-routed
	@echo "ci: scan shift through every chain"
	$(MAKE) scan-flush
	$(MAKE) scan-flush-bad

# Equivalence of the last netlist of the flow with the RTL
eqcheck-routed:
	$(ROUTED_NETLIST_CMD)
	$(EQCHECK_ROUTED_CMD)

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

# Whole sign-off from a clean build, with the project's own scripts; outside CI
signoff:
	$(MAKE) synth
	$(MAKE) flow-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-flow || status=1; \
	$(MAKE) scan-flush || status=1; \
	exit $$status
