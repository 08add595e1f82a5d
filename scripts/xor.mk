# GDS XOR of a metal-only respin against the base

BASE_GDS ?= build/flow/final/wve.gds
ECO_GDS ?= build/eco/final/wve.gds
XOR_DIR = build/eco/xor
GDS_XOR = klayout -b -r scripts/gds_xor.py -rd threads=4

.PHONY: gds-xor gds-xor-bad eco-li1-vias eco-li1-vias-bad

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

# li1-to-met1 vias that the respin adds or removes, by the kind of cell pin under each, from the base's and the
# respin's final DEFs and databases
VIA_DIR = build/eco/li1_vias
VIA_REPORT ?= runs/eco_li1_vias.txt

eco-li1-vias:
	mkdir -p $(VIA_DIR)
	python3 scripts/li1_vias.py compare build/eco/base/wve.def build/eco/final/wve.def $(VIA_DIR)
	VIA_DESIGN=$(ECO_BASE_DB) VIA_LIST=$(VIA_DIR)/removed.txt VIA_OUT=$(VIA_DIR)/removed.pins.txt \
	  $(FLOW_OPENROAD) -threads 2 -exit -no_splash scripts/li1_via_pins.tcl > $(VIA_DIR)/removed.log 2>&1 \
	  || { tail -5 $(VIA_DIR)/removed.log; exit 1; }
	VIA_DESIGN=build/eco/flow/2_route.odb VIA_LIST=$(VIA_DIR)/added.txt VIA_OUT=$(VIA_DIR)/added.pins.txt \
	  $(FLOW_OPENROAD) -threads 2 -exit -no_splash scripts/li1_via_pins.tcl > $(VIA_DIR)/added.log 2>&1 \
	  || { tail -5 $(VIA_DIR)/added.log; exit 1; }
	python3 scripts/li1_vias.py summary build/eco/base/wve.def build/eco/final/wve.def $(VIA_DIR) $(VIA_REPORT)

# Small DEFs: the pair must give one via moved within its pin, one added on a renamed net and one kept in place
# on it, and a NETS section left open must fail
VIA_CASES = tests/cases/li1_vias

eco-li1-vias-bad:
	rm -rf $(VIA_DIR)/cases
	mkdir -p $(VIA_DIR)/cases
	@status=0; \
	python3 scripts/li1_vias.py compare $(VIA_CASES)/base.def $(VIA_CASES)/respin.def $(VIA_DIR)/cases/pair \
	  > $(VIA_DIR)/cases/pair.log 2>&1 || status=1; \
	if [ $$status -eq 0 ] && grep -q "2 added and 1 removed on 2 nets; 1 kept in place on another net" $(VIA_DIR)/cases/pair.log; \
	then echo "pair: 2 added, 1 removed, 1 kept, as it must"; \
	else echo "pair: exit $$status, counts wrong"; cat $(VIA_DIR)/cases/pair.log; status=1; fi; \
	if python3 scripts/li1_vias.py compare $(VIA_CASES)/base.def $(VIA_CASES)/bad_open.def $(VIA_DIR)/cases/open \
	  > $(VIA_DIR)/cases/open.log 2>&1; then echo "bad_open: passed, but its NETS section is open"; status=1; \
	elif grep -q "NETS section not closed" $(VIA_DIR)/cases/open.log; then echo "bad_open: fails on the open NETS section, as it must"; \
	else echo "bad_open: failed, but not on the open NETS section"; cat $(VIA_DIR)/cases/open.log; status=1; fi; \
	exit $$status
