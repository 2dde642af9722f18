# FLOW AGAINST SIGN-OFF TIMING
# Each sign-off mode is timed in a layout session on the flow's own database
# and parasitics, with both corners loaded as in the flow, and the table
# compares that with the level's last sign-off run. The top's session reads
# the tile's timing views from TILE_VIEWS.
SIGNOFF_MODES = func shift

.PHONY: correlate-tile correlate-top

# $(1) is the level.
correlate_recipe = mkdir -p $(BUILD)/$(1)/reports && \
	$(foreach mode,$(SIGNOFF_MODES),LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=constraints/$(1).$(mode).sdc \
		ENDPOINTS=$(BUILD)/$(1)/reports/endpoints_$(mode).tsv THREADS=$(THREADS) \
		$(LAYOUT_TOOL) -exit flow/common/endpoints.tcl > $(BUILD)/$(1)/reports/endpoints_$(mode).log 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/reports/endpoints_$(mode).log; exit 1; };) \
	python3 scripts/correlate.py $(1) --endpoints $(BUILD)/$(1)/reports --signoff $(BUILD)/signoff/$(1) \
		-o $(BUILD)/$(1)/reports/correlation.rst

correlate-tile:
	$(call correlate_recipe,psu_tile)

correlate-top:
	$(call correlate_recipe,psu)
