# TOP LEVEL
# The top reads the tile as a black box. Its synthesis and layout take the
# tile's abstract and timing views (views-tile).
psu_RTL = $(call design_files,design.json)
psu_SDC = constraints/psu.func.sdc
psu_FLOW_SDC = constraints/psu.flow.sdc

TILE_VIEWS = $(BUILD)/psu_tile/views
export TILE_VIEWS

.PHONY: top synth-top floorplan-top place-top picture-top early-top check-floorplan

synth-top: $(BUILD)/psu/synth.v
floorplan-top: $(BUILD)/psu/pdn.odb
place-top: $(BUILD)/psu/place.odb
top: place-top

picture-top: $(BUILD)/psu/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/psu/place.def IMAGE=$(BUILD)/psu/reports/place_full.png \
		$(PICTURE_TOOL) -exit flow/psu/picture.tcl
	python3 flow/psu/shrink_picture.py $(BUILD)/psu/reports/place_full.png runs/psu_place.png 2

early-top: $(BUILD)/psu/place.odb
	signoff run signoff/psu.toml --early $(BUILD)/psu/place.def

check-floorplan: $(BUILD)/psu_tile/place.odb $(BUILD)/psu/place.odb
	python3 scripts/check_floorplan.py psu_tile
	python3 scripts/check_floorplan.py psu

# SYNTHESIS
$(BUILD)/psu/synth.md5: FORCE | $(psu_tile_VIEWS)
	@$(call stamp,$@,$(psu_RTL) $(psu_SDC) $(TILE_VIEWS)/psu_tile_ss.lib tools/synth_top.tcl tools/top.mk)

$(BUILD)/psu/synth.v: $(BUILD)/psu/synth.md5
	mkdir -p $(BUILD)/psu/logs $(BUILD)/psu/reports && \
	$(SYNTH_TOOL) --run-record $(BUILD)/psu/logs/synth.run.json \
		tools/synth_top.tcl psu $(BUILD)/psu $(psu_SDC) $(THREADS) $(TILE_VIEWS)/psu_tile_ss.lib $(psu_RTL) \
		> $(BUILD)/psu/logs/synth.log 2>&1 \
	|| { tail -n 20 $(BUILD)/psu/logs/synth.log; exit 1; }

# LAYOUT STAGES
# As for any level, with the tile's abstract in the floorplan and its timing
# view in placement.
$(BUILD)/psu/floorplan.md5: FORCE | $(BUILD)/psu/synth.v $(TILE_VIEWS)/psu_tile.lef
	@$(call stamp,$@,$(BUILD)/psu/synth.v $(TILE_VIEWS)/psu_tile.lef flow/psu/floorplan.tcl \
		flow/psu/libraries.tcl $(flow_common) tools/top.mk)

$(BUILD)/psu/place.md5: FORCE | $(BUILD)/psu/pdn.odb
	@$(call stamp,$@,$(BUILD)/psu/pdn.odb $(TILE_VIEWS)/psu_tile_ss.lib flow/psu/place.tcl \
		flow/psu/libraries.tcl flow/common/scan_stitch.tcl $(psu_FLOW_SDC) $(flow_common) tools/top.mk)
