BUILD = build
PICTURE_TOOL = openroad
GDS_PYTHON = $(PYTHON_EXE)
PLATFORM = $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.PHONY: check-spares check-spares-bad check-spares-used-bad spare-maps spare-pictures compare-lef check-compare-lef-bad tile synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile gds-tile views-tile picture-tile \
	route-picture-tile early-tile FORCE

# LEVELS
# A level NAME has its build folder build/NAME, its scripts in flow/NAME, its
# RTL from designs/NAME.json, the constraints of its main sign-off mode for
# synthesis, the flow's own constraints for layout and, for a hardened block,
# the constraints from which its timing views are written.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

psu_tile_RTL = $(call design_files,designs/psu_tile.json)
psu_tile_SDC = constraints/psu_tile.func.sdc
psu_tile_FLOW_SDC = constraints/psu_tile.flow.sdc
psu_tile_VIEW_SDC = constraints/psu_tile.shift.sdc
psu_tile_VIEWS = $(addprefix $(BUILD)/psu_tile/views/psu_tile,.lef _ss.lib _ff.lib _tt.lib)

synth-tile: $(BUILD)/psu_tile/synth.v
floorplan-tile: $(BUILD)/psu_tile/pdn.odb
place-tile: $(BUILD)/psu_tile/place.odb
cts-tile: $(BUILD)/psu_tile/cts.odb
route-tile: $(BUILD)/psu_tile/route.odb
eco-tile: $(BUILD)/psu_tile/eco.odb
gds-tile: $(BUILD)/psu_tile/final.gds
views-tile: $(psu_tile_VIEWS)
tile: gds-tile views-tile

picture-tile: $(BUILD)/psu_tile/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/psu_tile/place.def IMAGE=runs/psu_tile_place.png \
		$(PICTURE_TOOL) -exit flow/psu_tile/picture.tcl

route-picture-tile: $(BUILD)/psu_tile/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/psu_tile/final.def IMAGE=$(BUILD)/psu_tile/reports/route_full.png \
		$(PICTURE_TOOL) -exit flow/psu_tile/picture.tcl
	python3 flow/psu/shrink_picture.py $(BUILD)/psu_tile/reports/route_full.png runs/psu_tile_route.png 2

early-tile: $(BUILD)/psu_tile/place.odb
	signoff run signoff/psu_tile.toml --early $(BUILD)/psu_tile/place.def

# CONTENT STAMPS
# Each stage depends on a stamp that holds the md5 of its inputs and is
# rewritten only when they change, so a stage runs again when the content of
# its inputs changes, never for their dates alone. The new stamp is written
# under the shell's process number, so that two make runs can stamp at once.
stamp = mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new.$$$$ && \
	{ cmp -s $(1).new.$$$$ $(1) && rm $(1).new.$$$$ || mv $(1).new.$$$$ $(1); }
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

$(BUILD)/%/global_place.md5: FORCE | $(BUILD)/%/pdn.odb
	@$(call stamp,$@,$(BUILD)/$*/pdn.odb flow/$*/global_place.tcl flow/$*/libraries.tcl \
		flow/common/scan_stitch.tcl $($*_FLOW_SDC) $(flow_common))

$(BUILD)/%/spares.md5: FORCE | $(BUILD)/%/global_place.odb
	@$(call stamp,$@,$(BUILD)/$*/global_place.odb flow/$*/spares.tcl flow/$*/spares.txt flow/$*/libraries.tcl \
		flow/common/spares.tcl flow/common/spare_group.txt $(flow_common))

$(BUILD)/%/place.md5: FORCE | $(BUILD)/%/spares.odb
	@$(call stamp,$@,$(BUILD)/$*/spares.odb flow/$*/place.tcl flow/$*/libraries.tcl $($*_FLOW_SDC) \
		$(flow_common))

$(BUILD)/%/cts.md5: FORCE | $(BUILD)/%/place.odb
	@$(call stamp,$@,$(BUILD)/$*/place.odb flow/$*/cts.tcl flow/$*/corners.tcl flow/common/summary.tcl \
		$($*_FLOW_SDC) $(flow_common))

$(BUILD)/%/route.md5: FORCE | $(BUILD)/%/cts.odb
	@$(call stamp,$@,$(BUILD)/$*/cts.odb flow/$*/route.tcl flow/$*/corners.tcl flow/common/summary.tcl \
		$($*_FLOW_SDC) $(flow_common))

$(BUILD)/%/eco.md5: FORCE | $(BUILD)/%/route.odb
	@$(call stamp,$@,$(BUILD)/$*/route.odb flow/$*/eco.tcl flow/common/eco.tcl tools/layout_hooks.tcl \
		flow/$*/corners.tcl flow/common/summary.tcl $($*_FLOW_SDC) $(flow_common))

$(BUILD)/%/final.md5: FORCE | $(BUILD)/%/eco.odb
	@$(call stamp,$@,$(BUILD)/$*/eco.odb flow/$*/finish.tcl flow/common/finish.tcl flow/$*/corners.tcl \
		flow/common/summary.tcl $($*_FLOW_SDC) $(flow_common))

$(BUILD)/%/gds.md5: FORCE | $(BUILD)/%/final.odb
	@$(call stamp,$@,$(BUILD)/$*/final.def flow/common/gds_merge.py)

$(BUILD)/%/views/views.md5: FORCE | $(BUILD)/%/final.odb
	@$(call stamp,$@,$(BUILD)/$*/final.odb $(BUILD)/$*/final.spef flow/$*/views.tcl $($*_VIEW_SDC) \
		$(flow_common))

# STAGES
$(BUILD)/%/synth.v: $(BUILD)/%/synth.md5
	$(call synth_recipe,$*)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.md5
	$(call layout_recipe,$*,floorplan)

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.md5
	$(call layout_recipe,$*,scan_swap)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.md5
	$(call layout_recipe,$*,pdn)

$(BUILD)/%/global_place.odb: $(BUILD)/%/global_place.md5
	$(call layout_recipe,$*,global_place)

$(BUILD)/%/spares.odb: $(BUILD)/%/spares.md5
	$(call layout_recipe,$*,spares)

$(BUILD)/%/place.odb: $(BUILD)/%/place.md5
	$(call layout_recipe,$*,place)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.md5
	$(call layout_recipe,$*,cts)

$(BUILD)/%/route.odb: $(BUILD)/%/route.md5
	$(call layout_recipe,$*,route)

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.md5
	$(call layout_recipe,$*,eco)

$(BUILD)/%/final.odb: $(BUILD)/%/final.md5
	$(call layout_recipe,$*,finish)

# The cells stay instances of the platform's own layouts, streamed with the
# layer map of its KLayout technology.
$(BUILD)/%/final.gds: $(BUILD)/%/gds.md5
	@test -n "$(GDS_PYTHON)" || { echo "PYTHON_EXE must name a Python with the klayout module"; exit 1; }
	$(GDS_PYTHON) flow/common/gds_merge.py --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(foreach lef,asap7_tech_1x_201209 $(addprefix asap7sc7p5t_28_,$(addsuffix _1x_220121a,R L SL)), \
			--lef $(PLATFORM)/lef/$(lef).lef) \
		$(foreach vt,R L SL,--cells $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		$(BUILD)/$*/final.def $@ > $(BUILD)/$*/logs/gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$*/logs/gds.log; exit 1; }

$(psu_tile_VIEWS) &: $(BUILD)/psu_tile/views/views.md5
	$(call views_recipe,psu_tile,SS FF TT)

FORCE:
include tools/top.mk
include tools/checks.mk
include tools/views_top.mk
include tools/correlate.mk
include reports.mk
include release.mk
include bench.mk
include tests/reset_check.mk
include tests/load_idle.mk
include tools/flat_signoff.mk
include tools/reset_timing.mk

# ABSTRACTS AGAINST AN EARLIER RELEASE
# LEF_BEFORE is a folder with that release's psu_tile.lef and psu.lef, for
# instance from a worktree at its commit; the outline, pins and pin order
# must be the same.
LEF_BEFORE =

compare-lef: $(psu_tile_VIEWS)
	@test -n "$(LEF_BEFORE)" || { echo "CHECK lef_compare FAIL no LEF_BEFORE folder given"; exit 1; }
	@$(PYTHON) scripts/compare_lef.py $(LEF_BEFORE)/psu_tile.lef $(BUILD)/psu_tile/views/psu_tile.lef \
		--macro psu_tile --name lef_compare_psu_tile
	@$(PYTHON) scripts/compare_lef.py $(LEF_BEFORE)/psu.lef $(BUILD)/psu/views/psu.lef \
		--macro psu --name lef_compare_psu

check-compare-lef-bad:
	@$(call check_case,lef_compare_same,PASS,$(PYTHON) scripts/compare_lef.py $(CASES)/tile.lef $(CASES)/tile.lef \
		--macro psu_tile)
	@$(call check_case,lef_compare_moved,FAIL,$(PYTHON) scripts/compare_lef.py $(CASES)/tile.lef \
		$(CASES)/tile_moved_pin.lef --macro psu_tile)

# SPARE-CELL MAP
# Written from each finished database for the hand-off package.
$(BUILD)/%/spare_map.md5: FORCE | $(BUILD)/%/final.odb
	@$(call stamp,$@,$(BUILD)/$*/final.odb flow/$*/spare_map.tcl flow/common/spare_map.tcl $(flow_common))

$(BUILD)/%/reports/spare_map.tsv: $(BUILD)/%/spare_map.md5
	$(call layout_recipe,$*,spare_map)

spare-maps: $(BUILD)/psu_tile/reports/spare_map.tsv $(BUILD)/psu/reports/spare_map.tsv

# SPARE-CELL PICTURES
# The tile whole and the top's control region, cells only, with every spare
# cell outlined.
SPARE_PICTURE_AREA_psu_tile = 0 0 36.288 54
SPARE_PICTURE_AREA_psu = 0 0 140 140
SPARE_PICTURE_RESOLUTION_psu_tile = 0.04
SPARE_PICTURE_RESOLUTION_psu = 0.1

spare-pictures: $(BUILD)/psu_tile/final.odb $(BUILD)/psu/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/psu_tile/final.def AREA="$(SPARE_PICTURE_AREA_psu_tile)" \
		RESOLUTION=$(SPARE_PICTURE_RESOLUTION_psu_tile) IMAGE=$(BUILD)/psu_tile/reports/spares_full.png \
		$(PICTURE_TOOL) -exit flow/common/area_picture.tcl
	$(PYTHON) flow/common/mark_picture.py $(BUILD)/psu_tile/reports/spares_full.png runs/psu_tile_spares.png \
		--def $(BUILD)/psu_tile/final.def --lef $(CELL_LEFS) --area $(SPARE_PICTURE_AREA_psu_tile) --match 'spare_g.*'
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/psu/final.def AREA="$(SPARE_PICTURE_AREA_psu)" TILE_VIEWS=$(BUILD)/psu_tile/views \
		RESOLUTION=$(SPARE_PICTURE_RESOLUTION_psu) IMAGE=$(BUILD)/psu/reports/spares_full.png \
		$(PICTURE_TOOL) -exit flow/common/area_picture.tcl
	$(PYTHON) flow/common/mark_picture.py $(BUILD)/psu/reports/spares_full.png runs/psu_spares.png \
		--def $(BUILD)/psu/final.def --lef $(CELL_LEFS) --area $(SPARE_PICTURE_AREA_psu) --match 'spare_g.*'

# SPARE CELLS
# The spare cells of each finished layout against the plan of the
# specification (Spare cells and ECO provisions); CI runs it with the
# floorplan check.
SPARE_LEFS_psu_tile = $(CELL_LEFS)
SPARE_LEFS_psu = $(CELL_LEFS) $(SRAM_LEF) $(BUILD)/psu_tile/views/psu_tile.lef
spare_check = $(PYTHON) scripts/check_spares.py --def $(1) --lef $(2) --plan $(3) \
	--mix flow/common/spare_group.txt --name $(4)

check-spares: $(BUILD)/psu_tile/final.odb $(BUILD)/psu/final.odb
	@$(call spare_check,$(BUILD)/psu_tile/final.def,$(SPARE_LEFS_psu_tile),flow/psu_tile/spares.txt,spares_psu_tile)
	@$(call spare_check,$(BUILD)/psu/final.def,$(SPARE_LEFS_psu),flow/psu/spares.txt,spares_psu)

check-spares-bad:
	@$(call check_case,spares_good,PASS,$(call spare_check,$(CASES)/spares/good.def,$(CELL_LEFS),$(CASES)/spares/plan.txt,spares_case))
	@$(call check_case,spares_short,FAIL,$(call spare_check,$(CASES)/spares/short.def,$(CELL_LEFS),$(CASES)/spares/plan.txt,spares_case))
	@$(call check_case,spares_floating,FAIL,$(call spare_check,$(CASES)/spares/floating.def,$(CELL_LEFS),$(CASES)/spares/plan.txt,spares_case))

# USED SPARES
# An ECO passes its list of used spares with --used. The bad cases must also
# fail on the item that each was made for.
# $(1) case name, $(2) the start of the item's FAIL line
spare_used_case = $(call spare_check,$(CASES)/spares/$(1).def,$(CELL_LEFS),$(CASES)/spares/plan_used.txt,spares_case) \
	--used $(CASES)/spares/$(2).txt
spare_reason = grep -q '^FAIL $(2)' $(CHECKS)/cases/$(1).log || { echo "$(1): no line FAIL $(2)"; exit 1; }

check-spares-used-bad:
	@$(call check_case,spares_used_good,PASS,$(call spare_used_case,used_good,used))
	@grep -q '^MISS reach unit_a to a complete group' $(CHECKS)/cases/spares_used_good.log \
		|| { echo "spares_used_good: no MISS line"; exit 1; }
	@$(call check_case,spares_used_tied,FAIL,$(call spare_used_case,used_tied,used))
	@$(call spare_reason,spares_used_tied,spare used: spare_g00_nand2x1_0/B is on the tie net)
	@$(call check_case,spares_used_untied,FAIL,$(call spare_used_case,used_untied,used))
	@$(call spare_reason,spares_used_untied,spare ties: spare_g01_nor2x1_0/A is on eco_a)
	@$(call check_case,spares_used_open,FAIL,$(call spare_used_case,used_open,used))
	@$(call spare_reason,spares_used_open,spare used: spare_g00_sdfhx1_0/QN drives nothing)
	@$(call check_case,spares_used_unknown,FAIL,$(call spare_used_case,used_good,used_unknown))
	@$(call spare_reason,spares_used_unknown,spare used: spare_g00_nand4x1_0 is not a spare cell)

# CONTINUOUS INTEGRATION
# The test command: every CI step in order, ending with a count of passed and
# failed steps.
.PHONY: ci check-flow-gate

ci:
	bash scripts/ci.sh

# The flow gate must fail on negative slack and on router DRC, and pass a
# summary whose only markers are of another kind.
check-flow-gate:
	@$(call check_case,flow_gate_good,PASS,python3 scripts/flow_gate.py psu final $(CASES)/flow_gate_good.txt)
	@$(call check_case,flow_gate_bad,FAIL,python3 scripts/flow_gate.py psu_tile final $(CASES)/flow_gate_bad.txt)
	@$(call check_case,flow_gate_drc_bad,FAIL,python3 scripts/flow_gate.py psu final $(CASES)/flow_gate_drc_bad.txt)
