# TIMING REPORTS
# Both read the last flat timing runs and the top's last sign-off run, and
# write their tables beside the flat reports.
FLAT_REPORTS ?= $(BUILD)/psu/reports
SIGNOFF_TOP ?= $(BUILD)/signoff/psu

.PHONY: flat-compare sram-margin

flat-compare:
	@mkdir -p $(FLAT_REPORTS)
	@python3 scripts/flat_compare.py --flat $(FLAT_REPORTS) --signoff $(SIGNOFF_TOP) \
		--pending signoff/pending -o $(FLAT_REPORTS)/flat_compare.rst

sram-margin:
	@mkdir -p $(FLAT_REPORTS)
	@python3 scripts/sram_margin.py --signoff $(SIGNOFF_TOP) -o $(FLAT_REPORTS)/sram_margin.rst
