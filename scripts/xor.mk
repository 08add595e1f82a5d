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

# One cell moved by one site must fail the XOR on a front-end layer
gds-xor-bad:
	mkdir -p $(XOR_DIR)
	klayout -b -r tests/cases/xor_bad_moved_cell.py -rd gds_in=$(BASE_GDS) -rd gds_out=$(XOR_DIR)/bad_moved_cell.gds
	@report=$(XOR_DIR)/bad_moved_cell.txt; \
	if $(GDS_XOR) -rd base_gds=$(BASE_GDS) -rd eco_gds=$(XOR_DIR)/bad_moved_cell.gds -rd report=$$report \
	  > $(XOR_DIR)/bad_moved_cell.log 2>&1; then echo "bad_moved_cell: passed, but a cell was moved"; exit 1; fi; \
	layers=$$(awk '$$3 == "front-end" && $$NF == "FAIL" {print $$1}' $$report | xargs); \
	if [ -z "$$layers" ]; then echo "bad_moved_cell: failed, but on no front-end layer"; tail -5 $$report; exit 1; fi; \
	echo "bad_moved_cell: fails on $$layers, as it must"
