# TOP LEVEL
# The top reads the tile as a black box. Its synthesis and layout take the
# tile's abstract and timing views (views-tile).
psu_RTL = $(call design_files,design.json)
psu_SDC = constraints/psu.func.sdc
psu_FLOW_SDC = constraints/psu.flow.sdc

TILE_VIEWS = $(BUILD)/psu_tile/views
export TILE_VIEWS

.PHONY: top synth-top floorplan-top place-top cts-top route-top eco-top gds-top flat-timing-top picture-top \
	route-picture-top early-top check-floorplan

synth-top: $(BUILD)/psu/synth.v
floorplan-top: $(BUILD)/psu/pdn.odb
place-top: $(BUILD)/psu/place.odb
cts-top: $(BUILD)/psu/cts.odb
route-top: $(BUILD)/psu/route.odb
eco-top: $(BUILD)/psu/eco.odb
gds-top: $(BUILD)/psu/final.gds
flat-timing-top: $(BUILD)/psu/reports/array_clock.txt
top: gds-top flat-timing-top

picture-top: $(BUILD)/psu/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/psu/place.def IMAGE=$(BUILD)/psu/reports/place_full.png \
		$(PICTURE_TOOL) -exit flow/psu/picture.tcl
	python3 flow/psu/shrink_picture.py $(BUILD)/psu/reports/place_full.png runs/psu_place.png 2

# The routed picture shows the top's own routing layers above the tiles.
route-picture-top: $(BUILD)/psu/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/psu/final.def IMAGE=$(BUILD)/psu/reports/route_full.png \
		SHOW_LAYERS="M6 M7" \
		$(PICTURE_TOOL) -exit flow/psu/picture.tcl
	python3 flow/psu/shrink_picture.py $(BUILD)/psu/reports/route_full.png runs/psu_route.png 2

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

$(BUILD)/psu/global_place.md5: FORCE | $(BUILD)/psu/pdn.odb
	@$(call stamp,$@,$(BUILD)/psu/pdn.odb $(TILE_VIEWS)/psu_tile_ss.lib flow/psu/global_place.tcl \
		flow/psu/clear_paths.tcl flow/psu/libraries.tcl flow/common/scan_stitch.tcl $(psu_FLOW_SDC) $(flow_common) tools/top.mk)

$(BUILD)/psu/spares.md5: FORCE | $(BUILD)/psu/global_place.odb
	@$(call stamp,$@,$(BUILD)/psu/global_place.odb $(TILE_VIEWS)/psu_tile_ss.lib flow/psu/spares.tcl \
		flow/psu/spares.txt flow/psu/libraries.tcl flow/common/spares.tcl flow/common/spare_group.txt \
		$(flow_common) tools/top.mk)

$(BUILD)/psu/place.md5: FORCE | $(BUILD)/psu/spares.odb
	@$(call stamp,$@,$(BUILD)/psu/spares.odb $(TILE_VIEWS)/psu_tile_ss.lib flow/psu/place.tcl \
		flow/psu/clear_paths.tcl flow/psu/libraries.tcl $(psu_FLOW_SDC) $(flow_common) tools/top.mk)

# The clock tree, routing and finishing stages read both corners of the
# tile's timing views, and the first two the fences' hold buffer rules.
top_layout_common = flow/psu/corners.tcl flow/psu/clear_paths.tcl flow/common/summary.tcl tools/layout_hooks.tcl $(TILE_VIEWS)/psu_tile_ss.lib \
	$(TILE_VIEWS)/psu_tile_ff.lib $(psu_FLOW_SDC) $(flow_common) tools/top.mk

$(BUILD)/psu/cts.md5: FORCE | $(BUILD)/psu/place.odb
	@$(call stamp,$@,$(BUILD)/psu/place.odb flow/psu/cts.tcl flow/psu/fences.tcl $(top_layout_common))

$(BUILD)/psu/route.md5: FORCE | $(BUILD)/psu/cts.odb
	@$(call stamp,$@,$(BUILD)/psu/cts.odb flow/psu/route.tcl flow/psu/fences.tcl $(top_layout_common))

$(BUILD)/psu/eco.md5: FORCE | $(BUILD)/psu/route.odb
	@$(call stamp,$@,$(BUILD)/psu/route.odb flow/psu/eco.tcl flow/common/eco.tcl $(top_layout_common))

$(BUILD)/psu/final.md5: FORCE | $(BUILD)/psu/eco.odb
	@$(call stamp,$@,$(BUILD)/psu/eco.odb flow/psu/finish.tcl flow/common/finish.tcl $(top_layout_common))

# GDS
# The tile's own GDS is merged in. The platform ships no layout for the
# SRAM, so its cells stay empty, as in the stock flow.
TILE_GDS = $(BUILD)/psu_tile/final.gds

$(BUILD)/psu/gds.md5: FORCE | $(BUILD)/psu/final.odb $(TILE_GDS)
	@$(call stamp,$@,$(BUILD)/psu/final.def $(TILE_GDS) $(TILE_VIEWS)/psu_tile.lef flow/common/gds_merge.py)

$(BUILD)/psu/final.gds: $(BUILD)/psu/gds.md5
	@test -n "$(GDS_PYTHON)" || { echo "PYTHON_EXE must name a Python with the klayout module"; exit 1; }
	$(GDS_PYTHON) flow/common/gds_merge.py --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(foreach lef,asap7_tech_1x_201209 $(addprefix asap7sc7p5t_28_,$(addsuffix _1x_220121a,R L SL)) \
			fakeram_256x128,--lef $(PLATFORM)/lef/$(lef).lef) --lef $(TILE_VIEWS)/psu_tile.lef \
		$(foreach vt,R L SL,--cells $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --cells $(TILE_GDS) \
		--allow-empty 'fakeram_.*' $(BUILD)/psu/final.def $@ > $(BUILD)/psu/logs/gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/psu/logs/gds.log; exit 1; }

# FLAT TIMING
# Both modes at both corners, one session each, with the tiles read as their
# routed netlist and parasitics. The functional run at SS also writes the
# clock report of the array skew check.
FLAT_RUNS = func_ss func_ff shift_ss shift_ff

$(BUILD)/psu/reports/array_clock.txt: $(BUILD)/psu/final.odb $(BUILD)/psu_tile/final.odb flow/psu/flat_timing.tcl \
		constraints/psu.func.sdc constraints/psu.shift.sdc
	$(foreach run,$(FLAT_RUNS),BUILD_DIR=$(BUILD)/psu TILE_BUILD_DIR=$(BUILD)/psu_tile THREADS=$(THREADS) \
		MODE=$(word 1,$(subst _, ,$(run))) CORNER=$(word 2,$(subst _, ,$(run))) \
		$(LAYOUT_TOOL) -exit flow/psu/flat_timing.tcl > $(BUILD)/psu/logs/flat_$(run).log 2>&1 \
	|| { tail -n 20 $(BUILD)/psu/logs/flat_$(run).log; exit 1; };) true
