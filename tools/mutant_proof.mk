# Equivalence proof of mutant 16 on the respin's patched copy

MUTANT_DIR ?= build/eco/mutant16
MUTANT_BUDGET ?= 1800
MUTANT_RECORD ?= runs/eco_mutant16_proof.txt
MUTANT_EXCERPT ?= tools/eco_mutant16_proof_excerpt.txt
MUTANT_UNSET ?=
MUTANT_PLACE = --design $(ECO_DESIGN) --module wve_sram_1024x8 --instance wve_region.u_reset_ram --name 16
MUTANT_LINE = 'read_q <= ce & ~we;'
MUTANT_PROOF = DESIGN=$(ECO_DESIGN) TOP=$(TOP) LANES=$(NUM_LANES) VIEWS=$(VIEWS_DIR) THREADS=4 \
	BUDGET=$(MUTANT_BUDGET) UNSET_REGISTERS=$(MUTANT_UNSET) tools/mutant_proof.sh

.PHONY: eco-mutant16-proof eco-mutant16-proof-bad eco-mutant16-proof-after-reset eco-mutant16-proof-after-reset-bad

eco-mutant16-proof eco-mutant16-proof-bad eco-mutant16-proof-after-reset eco-mutant16-proof-after-reset-bad: \
  VIEWS_DIR = $(MUTANT_DIR)/views

# Let the checker pick what the patched RTL's registers without a reset hold after the reset. The pass
# rests on an assumption that the run record weighs, so it has its own folder, record and excerpt.
eco-mutant16-proof-after-reset eco-mutant16-proof-after-reset-bad: MUTANT_UNSET = chosen_after_reset
eco-mutant16-proof-after-reset eco-mutant16-proof-after-reset-bad: MUTANT_DIR = build/eco/mutant16_after_reset
eco-mutant16-proof-after-reset: MUTANT_RECORD = runs/eco_mutant16_proof_after_reset.txt
eco-mutant16-proof-after-reset: MUTANT_EXCERPT = tools/eco_mutant16_proof_after_reset_excerpt.txt

# Mutant 16 as the sign-off draws it: we stuck at 0 in read_q of the reset table's RAM alone
eco-mutant16-proof eco-mutant16-proof-after-reset: eco-src views
	python3 scripts/mutant_copy.py $(MUTANT_PLACE) --line $(MUTANT_LINE) --to "read_q <= ce & ~1'b0;" \
	  --out $(MUTANT_DIR)/mutant
	TARGET="make $@" $(MUTANT_PROOF) $(MUTANT_DIR)/mutant $(MUTANT_DIR)/proof \
	  $(MUTANT_RECORD) $(MUTANT_EXCERPT)

# A line found twice in the module must stop the copy: ');' closes both the port list and the macro's
# instance ('end' was found twice until the RTL of release 1.2 took the read capture's begin and end out).
# With we stuck at 1 instead, the reset table's RAM never returns a read, and the proof must find it.
eco-mutant16-proof-bad eco-mutant16-proof-after-reset-bad: eco-src views
	@log=$(MUTANT_DIR)/bad_line.log; \
	if python3 scripts/mutant_copy.py $(MUTANT_PLACE) --line ');' --to ');' --out $(MUTANT_DIR)/bad_line > $$log 2>&1; then \
	  echo "$@: a line found twice was taken"; exit 1; fi; \
	if grep "matches 2 times" $$log; then echo "$@: refused, as it must be"; \
	else cat $$log; echo "$@: refused for another reason"; exit 1; fi
	python3 scripts/mutant_copy.py $(MUTANT_PLACE) --line $(MUTANT_LINE) --to "read_q <= ce & ~1'b1;" \
	  --out $(MUTANT_DIR)/bad
	@log=$(MUTANT_DIR)/bad/proof.log; \
	TARGET="make $@" $(MUTANT_PROOF) $(MUTANT_DIR)/bad $(MUTANT_DIR)/bad/proof \
	  $(MUTANT_DIR)/bad/record.txt $(MUTANT_DIR)/bad/excerpt.txt > $$log 2>&1; code=$$?; cat $$log; \
	if [ $$code -eq 1 ] && grep -q '^Outcome: not equivalent' $(MUTANT_DIR)/bad/record.txt; then \
	  echo "$@: not equivalent, as it must be"; \
	else echo "$@: exit $$code, not the expected difference (see $$log)"; exit 1; fi
