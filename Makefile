BUILD = build
PICTURE_TOOL = openroad

include tools/tools.mk

.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.PHONY: tile synth-tile floorplan-tile place-tile picture-tile early-tile FORCE

# LEVELS
# A level NAME has its build folder build/NAME, its scripts in flow/NAME, its
# RTL from designs/NAME.json, the constraints of its main sign-off mode for
# synthesis and the flow's own constraints for layout.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

psu_tile_RTL = $(call design_files,designs/psu_tile.json)
psu_tile_SDC = constraints/psu_tile.func.sdc
psu_tile_FLOW_SDC = constraints/psu_tile.flow.sdc

synth-tile: $(BUILD)/psu_tile/synth.v
floorplan-tile: $(BUILD)/psu_tile/pdn.odb
place-tile: $(BUILD)/psu_tile/place.odb
tile: place-tile

picture-tile: $(BUILD)/psu_tile/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/psu_tile/place.def IMAGE=runs/psu_tile_place.png \
		$(PICTURE_TOOL) -exit flow/psu_tile/picture.tcl

early-tile: $(BUILD)/psu_tile/place.odb
	signoff run signoff/psu_tile.toml --early $(BUILD)/psu_tile/place.def

# CONTENT STAMPS
# Each stage depends on a stamp that holds the md5 of its inputs and is
# rewritten only when they change, so a stage runs again when the content of
# its inputs changes, never for their dates alone.
stamp = mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new && \
	{ cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }
flow_common = tools/tools.mk

$(BUILD)/%/synth.md5: FORCE
	@test -n "$($*_RTL)" || { echo "no RTL files for $*"; exit 1; }
	@$(call stamp,$@,$($*_RTL) $($*_SDC) tools/synth.tcl tools/tools.mk)

$(BUILD)/%/floorplan.md5: FORCE | $(BUILD)/%/synth.v
	@$(call stamp,$@,$(BUILD)/$*/synth.v flow/$*/floorplan.tcl flow/$*/libraries.tcl \
		$(flow_common))

$(BUILD)/%/scan.md5: FORCE | $(BUILD)/%/floorplan.odb
	@$(call stamp,$@,$(BUILD)/$*/floorplan.odb flow/$*/scan_swap.tcl $(flow_common))

$(BUILD)/%/pdn.md5: FORCE | $(BUILD)/%/scan.odb
	@$(call stamp,$@,$(BUILD)/$*/scan.odb flow/$*/pdn.tcl $(flow_common))

$(BUILD)/%/place.md5: FORCE | $(BUILD)/%/pdn.odb
	@$(call stamp,$@,$(BUILD)/$*/pdn.odb flow/$*/place.tcl flow/$*/libraries.tcl flow/common/scan_stitch.tcl \
		$($*_FLOW_SDC) $(flow_common))

# STAGES
$(BUILD)/%/synth.v: $(BUILD)/%/synth.md5
	$(call synth_recipe,$*)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.md5
	$(call layout_recipe,$*,floorplan)

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.md5
	$(call layout_recipe,$*,scan_swap)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.md5
	$(call layout_recipe,$*,pdn)

$(BUILD)/%/place.odb: $(BUILD)/%/place.md5
	$(call layout_recipe,$*,place)

FORCE:
