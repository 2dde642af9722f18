# RELEASE
# The whole sign-off of the tile and the top, and the hand-off package.
# Neither runs in CI: sign-off takes about 10 minutes for the tile and 15 for
# the top.
.PHONY: signoff handoff check-handoff-bad

SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_LEVELS = psu_tile psu
RELEASE_BUILD = tile top
RELEASE_SCRIPTS = intertile-nets cell-mix-tile cell-mix-top array-skew scan-shift-tile scan-shift-top \
	xcheck-rtl xcheck-top equiv-tile equiv-top ir-sum flat-compare flat-signoff check-views-top check-spares \
	bench-stray bench-stray-bad bench-bounds-bad bench-stray-gates bench-stray-gates-bad \
	reset-check reset-check-old reset-check-gates reset-timing load-idle load-idle-bad load-idle-gates

# SIGNOFF_FLAGS=--record adds each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS =

# The sub-makes go through this variable, so that make -n prints the recipe
# and runs nothing.
RELEASE_MAKE = $(MAKE) --no-print-directory

# SIGN-OFF
# Everything runs even after a failure. The tile's run comes first, because
# the top's levels check reads the tile's report in its folder, and ir-sum
# reads it with the top's. The own scripts run after both sign-offs, since
# the views and the flat comparisons read their results. Each level's verdict
# is the last line of its log.
signoff:
	@mkdir -p $(SIGNOFF_DIR)/scripts; \
	failed_levels=0; passed=0; failed=0; \
	echo "=== build: $(RELEASE_BUILD)"; \
	$(RELEASE_MAKE) $(RELEASE_BUILD) > $(SIGNOFF_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(SIGNOFF_DIR)/build.log; echo "build FAILED, see $(SIGNOFF_DIR)/build.log"; }; \
	for level in $(SIGNOFF_LEVELS); do \
		echo "=== sign-off of $$level"; \
		signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$$level.log 2>&1; \
		verdict=$$(tail -n 1 $(SIGNOFF_DIR)/$$level.log); \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed_levels=$$((failed_levels + 1));; esac; \
		echo "$$level: $${verdict:-no verdict}"; \
	done; \
	for target in $(RELEASE_SCRIPTS); do \
		log=$(SIGNOFF_DIR)/scripts/$$target.log; \
		if $(RELEASE_MAKE) $$target > $$log 2>&1; then \
			passed=$$((passed + 1)); result=passed; \
		else \
			failed=$$((failed + 1)); result=FAILED; \
		fi; \
		echo "$$target $$result: $$(grep -m 1 '^CHECK' $$log || tail -n 1 $$log)"; \
	done; \
	echo; \
	for level in $(SIGNOFF_LEVELS); do echo "$$level: $$(tail -n 1 $(SIGNOFF_DIR)/$$level.log)"; done; \
	echo "own scripts: $$passed passed, $$failed failed"; \
	test $$failed_levels -eq 0 -a $$failed -eq 0

# HAND-OFF PACKAGE
# Written to build/handoff from the signed-off layouts, with its manifest
# also in runs/. HANDOFF_FLAGS=--allow-open writes it from runs that are not
# PASS, with their verdicts in the manifest. It holds the spare-cell map of
# each level, written from its finished database.
HANDOFF_FLAGS =
HANDOFF_RELEASE = 3.1

handoff:
	$(RELEASE_MAKE) spare-maps
	$(PYTHON) scripts/handoff.py --build $(BUILD) --release $(HANDOFF_RELEASE) $(HANDOFF_FLAGS) \
		--views-check "$(RELEASE_MAKE) BUILD=$(BUILD) check-views-top" \
		--intertile "$(RELEASE_MAKE) BUILD=$(BUILD) intertile-nets"

# The bad input is a copy of the build folder, made of links, in which the
# tile's fast view is missing and the top's abstract is the hand-written
# tests/cases/checks/handoff_bad.lef. The package must stop on both parts,
# even with --allow-open.
HANDOFF_BAD = $(BUILD)/checks/handoff_bad
HANDOFF_BAD_FILES = psu_tile/final.gds psu_tile/final.v psu_tile/final.def psu_tile/views/psu_tile.lef \
	psu_tile/views/psu_tile_ss.lib psu_tile/views/psu_tile_tt.lib psu/final.gds psu/final.v psu/final.def \
	psu/views/psu_ss.lib psu/views/psu_tt.lib psu/views/psu_ff.lib

check-handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/build/psu_tile/views $(HANDOFF_BAD)/build/psu/views
	@for file in $(HANDOFF_BAD_FILES); do \
		ln -s $(abspath $(BUILD))/$$file $(HANDOFF_BAD)/build/$$file || exit 1; \
	done
	@ln -s $(abspath $(SIGNOFF_DIR)) $(HANDOFF_BAD)/build/signoff
	@cp tests/cases/checks/handoff_bad.lef $(HANDOFF_BAD)/build/psu/views/psu.lef
	@$(PYTHON) scripts/handoff.py --build $(HANDOFF_BAD)/build --allow-open --manifest-copy '' \
		> $(HANDOFF_BAD)/handoff.log 2>&1; \
	status=$$?; cat $(HANDOFF_BAD)/handoff.log; \
	if [ $$status -ne 0 ] && grep -q '^handoff: psu abstract: .* no MACRO psu' $(HANDOFF_BAD)/handoff.log \
		&& grep -q '^handoff: psu_tile timing view ff: .* is missing' $(HANDOFF_BAD)/handoff.log; then \
		echo "handoff stopped on the missing view and the bad abstract, as it must"; \
	else \
		echo "handoff did not stop on the missing view and the bad abstract"; exit 1; \
	fi
