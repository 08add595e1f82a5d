# Power breakdown of the final layout from the sign-off's power table

POWER_TABLE ?= build/signoff/full/power/instances.tsv
POWER_REPORT ?= $(patsubst %/power/instances.tsv,%/report.json,$(POWER_TABLE))
POWER_DESIGN ?= build/flow/final/wve.def
POWER_VIEWS ?= build/views
POWER_CONFIG ?= signoff/wve.toml
POWER_OUT ?= build/power/breakdown.txt
POWER_RUN ?= the sign-off power check in $(patsubst %/power/instances.tsv,%,$(POWER_TABLE))
POWER_CLOCKS ?= clk hclk
POWER_REPAIR_PREFIXES ?= rebuffer load_slew split wire max_cap max_length
POWER_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
POWER_LEFS = $(POWER_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(POWER_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(wildcard $(POWER_VIEWS)/*.lef)
POWER_OPENROAD ?= openroad
POWER_BAD_TABLE = tests/cases/power_bad_garbled.tsv
POWER_BAD_RENAME = tests/cases/power_bad_rename.sed
POWER_BAD_REPORT = tests/cases/power_bad_total.sed

POWER_BREAKDOWN = POWER_TABLE=$(1) POWER_REPORT=$(2) POWER_DESIGN=$(POWER_DESIGN) \
	POWER_LEFS="$(POWER_LEFS)" POWER_CONFIG=$(POWER_CONFIG) POWER_OUT=$(3) POWER_RUN="$(POWER_RUN)" \
	POWER_CLOCKS="$(POWER_CLOCKS)" POWER_REPAIR_PREFIXES="$(POWER_REPAIR_PREFIXES)" \
	$(POWER_OPENROAD) -threads 2 -exit -no_splash scripts/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	mkdir -p build/power
	@set -o pipefail; $(call POWER_BREAKDOWN,$(POWER_TABLE),$(POWER_REPORT),$(POWER_OUT)) 2>&1 | tee build/power/breakdown.log
	cat $(POWER_OUT)

# Each bad case must make the breakdown fail on the item that it names, and write no table: a missing power
# table, one with a garbled line, the real table with one instance renamed, and the real table against a
# report whose power_mw was changed
power-breakdown-bad:
	@bad=build/power/bad; mkdir -p $$bad; rm -f $$bad/*; status=0; \
	sed -f $(POWER_BAD_RENAME) $(POWER_TABLE) > $$bad/renamed.tsv && sed -f $(POWER_BAD_REPORT) $(POWER_REPORT) > $$bad/report.json || exit 1; \
	if cmp -s $(POWER_TABLE) $$bad/renamed.tsv || cmp -s $(POWER_REPORT) $$bad/report.json; then \
	  echo "power-breakdown-bad: $(POWER_BAD_RENAME) or $(POWER_BAD_REPORT) changed nothing"; exit 1; fi; \
	for case in "missing $$bad/no_such_table.tsv $(POWER_REPORT) input" "garbled $(POWER_BAD_TABLE) $(POWER_REPORT) table" \
	  "renamed $$bad/renamed.tsv $(POWER_REPORT) instances" "total $(POWER_TABLE) $$bad/report.json power_mw"; do \
	  set -- $$case; log=$$bad/$$1.log; \
	  echo "power-breakdown-bad: $$1 case, table $$2, report $$3"; \
	  $(call POWER_BREAKDOWN,$$2,$$3,$$bad/$$1.txt) > $$log 2>&1; code=$$?; \
	  grep "^FAIL" $$log; \
	  if [ $$code -ne 0 ] && grep -q "^FAIL $$4:" $$log && [ ! -f $$bad/$$1.txt ]; then echo "$$1 case: fails on $$4, as it must"; \
	  else echo "$$1 case: exit $$code, no FAIL on $$4"; status=1; fi; \
	done; exit $$status
