# Respin RTL on a patched copy

ECO_CHANGES ?= change_a change_b
ECO_PATCHES ?= eco
ECO_PARTS ?= rtl tb
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_DESIGN = eco/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_BENCH_DIR ?= $(ECO_DIR)/bench
ECO_BENCH_CMD = tools/bench_list.sh $(ECO_DESIGN) $(ECO_BENCH_DIR)

.PHONY: eco-src eco-src-bad eco-synth eco-synth-hier eco-eqcheck eco-lint eco-bench eco-bench-bad eco-model-bad

# Copy the frozen sources and apply each change's patches (ECO_PARTS=rtl leaves the testbench as the
# base's). A patch must apply exactly, without offset or fuzz, since it was made against the frozen files.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@set -o pipefail; for change in $(ECO_CHANGES); do \
	  test -f $(ECO_PATCHES)/$$change/rtl.patch || { echo "eco-src: $(ECO_PATCHES)/$$change/rtl.patch is missing"; exit 1; }; \
	  for part in $(ECO_PARTS); do \
	    patch_file=$(ECO_PATCHES)/$$change/$$part.patch; \
	    test -f $$patch_file || continue; \
	    echo "eco-src: applying $$patch_file"; \
	    patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch -r - < $$patch_file | tee $(ECO_DIR)/patch.log || \
	      { echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	    if grep -qE 'offset|fuzz' $(ECO_DIR)/patch.log; then echo "eco-src: $$patch_file applies only with an offset"; exit 1; fi; \
	  done; \
	done
	@python3 -c 'import json, os, sys; missing = [f for f in json.load(open("$(ECO_DESIGN)"))["files"] if not os.path.isfile(f)]; \
	  sys.exit("eco-src: missing " + " ".join(missing) if missing else 0)'
	echo "$(ECO_CHANGES) ($(ECO_PARTS))" > $(ECO_SRC)/changes.txt
	@echo "eco-src: $(ECO_SRC) holds the frozen sources with: $(or $(ECO_CHANGES),no change) ($(ECO_PARTS))"

# A patch whose context differs, and one that needs an offset, must each stop eco-src
eco-src-bad:
	@status=0; for case in eco_bad_context eco_bad_offset; do \
	  log=$(ECO_DIR)/$$case.log; \
	  $(MAKE) --no-print-directory eco-src ECO_PATCHES=tests/cases ECO_CHANGES=$$case ECO_SRC=$(ECO_DIR)/src_bad > $$log 2>&1; \
	  code=$$?; reason=$$(grep -m 1 -E 'does not apply|only with an offset' $$log); \
	  if [ $$code -ne 0 ] && [ -n "$$reason" ]; then echo "tests/cases/$$case: refused, as it must be ($$reason)"; \
	  else echo "tests/cases/$$case: exit $$code, not refused for its fault (log $$log)"; status=1; fi; \
	done; exit $$status

# Synthesis and equivalence of the copy, with the base's command and settings. The SRAM views are
# made again in the respin's own folder, so that a respin run never rewrites the base's.
eco-synth eco-synth-hier eco-eqcheck: SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-synth eco-synth-hier eco-eqcheck: RTL_FILES = $(ECO_RTL_FILES)
eco-synth eco-synth-hier eco-eqcheck: VIEWS_DIR = $(ECO_DIR)/views

eco-synth: eco-src views
	$(SYNTH_CMD)

eco-eqcheck: eco-synth
	$(EQCHECK_CMD)

# Cell counts by module, as the base's synth-hier gives them, to see what each change adds
eco-synth-hier: eco-src views
	$(SYNTH_HIER_CMD)

# Lint of the copy: the whole RTL with every warning on and the unit benches' waivers, then the
# register block's own lint
ECO_KIT = $$PDK_ROOT/sky130A/libs.ref

eco-lint: eco-src
	mkdir -p $(ECO_DIR)/lint
	verilator --lint-only -Wall --top-module wve -DFUNCTIONAL -DUNIT_DELAY= tests/unit/ctrl_lint.vlt \
		$(ECO_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
		$(ECO_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
		-v $(ECO_KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(ECO_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
		$(ECO_RTL_FILES) > $(ECO_DIR)/lint/whole.log 2>&1 || { grep -E '^%' $(ECO_DIR)/lint/whole.log | head -20; exit 1; }
	@echo "eco-lint: whole RTL clean"
	tests/unit/regs_run.sh --lint --rtl $(ECO_SRC)/rtl --out $(ECO_DIR)/lint

# Bench list of the respin's design description on the copy
eco-bench: eco-src
	$(ECO_BENCH_CMD)

# A bench list whose one run has a wrong expected value must fail on that run
eco-bench-bad:
	@mkdir -p $(ECO_DIR); log=$(ECO_DIR)/bench_bad.log; tools/bench_list.sh tests/cases/bench_list_bad.json $(ECO_DIR)/bench_bad > $$log 2>&1; \
	code=$$?; cat $$log; \
	if [ $$code -ne 0 ] && grep -q 'inject_error=1: FAIL' $$log && grep -q '^0 passed, 1 failed' $$log; then \
	  echo "tests/cases/bench_list_bad.json: fails, as it must"; \
	else echo "tests/cases/bench_list_bad.json: exit $$code, not the expected failure"; exit 1; fi

# A wrong expected cancel outcome must make the reference model self-test fail
eco-model-bad:
	@mkdir -p $(ECO_DIR); log=$(ECO_DIR)/model_bad.log; python3 model/test_ref.py --extra tests/cases/model_ref_wrong_cancel.txt > $$log 2>&1; \
	code=$$?; grep -E '^FAIL|passed' $$log; \
	if [ $$code -ne 0 ] && grep -q '^FAIL iteration 2 with the bit set' $$log && grep -q ' 1 failed$$' $$log; then \
	  echo "tests/cases/model_ref_wrong_cancel.txt: fails, as it must"; \
	else echo "tests/cases/model_ref_wrong_cancel.txt: exit $$code, not the expected failure"; exit 1; fi
