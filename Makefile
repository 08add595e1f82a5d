# Write-verify engine build

SHELL := /bin/bash
export TMPDIR ?= /tmp

include tools/flow.mk

SIGNOFF_CONFIG = signoff/wve.toml
SIGNOFF_OUT = build/signoff

.PHONY: all lint unit views synth synth-hier synth-timing eqcheck eqcheck-fault bench model ci signoff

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
