# GDS XOR of a metal-only respin against the base

BASE_GDS ?= build/flow/final/wve.gds
ECO_GDS ?= build/eco/final/wve.gds
XOR_DIR = build/eco/xor
GDS_XOR = klayout -b -r scripts/gds_xor.py -rd threads=4

.PHONY: gds-xor gds-xor-bad

gds-xor:
	mkdir -p $(XOR_DIR)
	set -o pipefail; $(GDS_XOR) -rd base_gds=$(BASE_GDS) -rd eco_gds=$(ECO_GDS) -rd report=$(XOR_DIR)/gds_xor.txt \
	  | tee $(XOR_DIR)/gds_xor.log

# Small layouts of kit cells, made afresh on each run. The copy with one cell moved by one site must fail
# the XOR on a layer through li1 and name the cell. The copy with only a longer met1 wire must pass and
# show met1 as changed.
XOR_CASES = $(XOR_DIR)/cases

gds-xor-bad:
	rm -rf $(XOR_CASES)
	mkdir -p $(XOR_CASES)
	klayout -b -r tests/cases/xor_small_layout.py -rd out_dir=$(XOR_CASES)
	@status=0; report=$(XOR_CASES)/bad_moved_cell.txt; \
	if $(GDS_XOR) -rd base_gds=$(XOR_CASES)/base.gds -rd eco_gds=$(XOR_CASES)/bad_moved_cell.gds -rd report=$$report \
	  > $(XOR_CASES)/bad_moved_cell.log 2>&1; then echo "bad_moved_cell: passed, but a cell was moved"; status=1; \
	else \
	  layers=$$(awk '$$3 == "front-end" && $$NF == "FAIL" {print $$1}' $$report | xargs); \
	  moved=$$(sed -n 's/^#   moved \([^:]*\):.*/\1/p' $$report | xargs); \
	  if [ -n "$$layers" ] && [ -n "$$moved" ]; then echo "bad_moved_cell: fails on $$layers with $$moved moved, as it must"; \
	  else echo "bad_moved_cell: failed, but on no layer through li1 or with no moved cell"; tail -5 $$report; status=1; fi; \
	fi; \
	report=$(XOR_CASES)/good_met1.txt; \
	if $(GDS_XOR) -rd base_gds=$(XOR_CASES)/base.gds -rd eco_gds=$(XOR_CASES)/good_met1.gds -rd report=$$report \
	  > $(XOR_CASES)/good_met1.log 2>&1; then \
	  changed=$$(awk '$$3 == "metal" && $$NF == "changed" {print $$1}' $$report | xargs); \
	  if [ "$$changed" = "met1.drawing" ]; then echo "good_met1: passes with met1.drawing changed, as it must"; \
	  else echo "good_met1: passed, but the changed metal layers are '$$changed', not met1.drawing"; status=1; fi; \
	else echo "good_met1: failed, but only met1 changed"; tail -5 $$report; status=1; fi; \
	exit $$status
