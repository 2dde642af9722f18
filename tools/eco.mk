# ECO LAYOUT
# The level psu_cmd_done is the released 2.0 top with revision 0x03 made in
# its spare cells. Synthesis runs the top's own script on the patched RTL for
# the equivalence checks only. The layout starts from a copy of the released
# routed database, which it only reads: the edit stage rewires the spares as
# flow/psu_cmd_done/edit.txt lists, the route stage routes the changed nets
# with every other net held as fixed wiring, the splice puts their wiring into
# the edited DEF, and the finish stage checks it and writes the outputs.
ECO_RTL = $(call design_files,$(ECO_SRC)/design.json)
ECO_RELEASED = $(BUILD)/psu
ECO_CHECKS = $(ECO_DIR)/checks
ECO_FLOW = flow/psu_cmd_done

.PHONY: synth-eco edit-eco route-eco eco equiv-eco equiv-eco-edit equiv-eco-bad edit-slack-eco

synth-eco: $(ECO_DIR)/synth.v
edit-eco: $(ECO_DIR)/edit.odb
route-eco: $(ECO_DIR)/route.def
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/edit_slack.tsv

# $(1) script, $(2) log name
eco_layout = mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && \
	BUILD_DIR=$(ECO_DIR) FLOW_SDC=$(psu_FLOW_SDC) THREADS=$(THREADS) START_DB=$(ECO_RELEASED)/final.odb \
		EDIT=$(ECO_FLOW)/edit.txt $(LAYOUT_TOOL) -exit $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 \
	|| { tail -n 20 $(ECO_DIR)/logs/$(2).log; exit 1; }

# SYNTHESIS
# The arguments are those of the top's synthesis, with the patched RTL.
$(ECO_DIR)/synth.md5: FORCE | $(ECO_SRC)/design.json $(psu_tile_VIEWS)
	@$(call stamp,$@,$(ECO_RTL) $(psu_SDC) $(TILE_VIEWS)/psu_tile_ss.lib tools/synth_top.tcl tools/eco.mk)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.md5
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && \
	$(SYNTH_TOOL) --run-record $(ECO_DIR)/logs/synth.run.json \
		tools/synth_top.tcl psu $(ECO_DIR) $(psu_SDC) $(THREADS) $(TILE_VIEWS)/psu_tile_ss.lib $(ECO_RTL) \
		> $(ECO_DIR)/logs/synth.log 2>&1 \
	|| { tail -n 20 $(ECO_DIR)/logs/synth.log; exit 1; }

# LAYOUT STAGES
$(ECO_DIR)/edit.md5: FORCE | $(ECO_RELEASED)/final.odb
	@$(call stamp,$@,$(ECO_RELEASED)/final.odb $(ECO_FLOW)/edit.txt $(ECO_FLOW)/edit.tcl tools/eco.mk)

$(ECO_DIR)/edit.odb: $(ECO_DIR)/edit.md5
	$(call eco_layout,$(ECO_FLOW)/edit.tcl,edit)

$(ECO_DIR)/route.md5: FORCE | $(ECO_DIR)/edit.odb
	@$(call stamp,$@,$(ECO_DIR)/edit.odb $(ECO_FLOW)/route.tcl $(ECO_FLOW)/splice.py tools/eco.mk)

$(ECO_DIR)/route.def: $(ECO_DIR)/route.md5
	$(call eco_layout,$(ECO_FLOW)/route.tcl,route)
	$(PYTHON) $(ECO_FLOW)/splice.py --base $(ECO_DIR)/edit.def --routed $(ECO_DIR)/route_changed.def \
		--nets $(ECO_DIR)/reports/changed_nets.txt -o $@

$(ECO_DIR)/final.md5: FORCE | $(ECO_DIR)/route.def
	@$(call stamp,$@,$(ECO_DIR)/route.def $(ECO_FLOW)/finish.tcl $(top_layout_common) tools/eco.mk)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.md5
	$(call eco_layout,$(ECO_FLOW)/finish.tcl,finish)

# SLACK ON THE CHANGED NETS
# The same nets in the released top and in the ECO top.
eco_slack = DB=$(1) SPEF=$(2) NETS=$(ECO_DIR)/reports/changed_nets.txt OUTPUT=$(3) FLOW_SDC=$(psu_FLOW_SDC) \
	THREADS=$(THREADS) $(LAYOUT_TOOL) -exit $(ECO_FLOW)/edit_slack.tcl > $(ECO_DIR)/logs/$(4).log 2>&1 \
	|| { tail -n 20 $(ECO_DIR)/logs/$(4).log; exit 1; }

$(ECO_DIR)/reports/edit_slack.tsv: $(ECO_DIR)/final.odb $(ECO_FLOW)/edit_slack.tcl
	$(call eco_slack,$(ECO_RELEASED)/final.odb,$(ECO_RELEASED)/final.spef,$(ECO_DIR)/reports/edit_slack_before.tsv,slack_before)
	$(call eco_slack,$(ECO_DIR)/final.odb,$(ECO_DIR)/final.spef,$@,slack_after)

edit-slack-eco: $(ECO_DIR)/reports/edit_slack.tsv

# GDS
# As for the top, with the same tile GDS.
$(ECO_DIR)/gds.md5: FORCE | $(ECO_DIR)/final.odb $(TILE_GDS)
	@$(call stamp,$@,$(ECO_DIR)/final.def $(TILE_GDS) $(TILE_VIEWS)/psu_tile.lef flow/common/gds_merge.py)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.md5
	@test -n "$(GDS_PYTHON)" || { echo "PYTHON_EXE must name a Python with the klayout module"; exit 1; }
	$(GDS_PYTHON) flow/common/gds_merge.py --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(foreach lef,asap7_tech_1x_201209 $(addprefix asap7sc7p5t_28_,$(addsuffix _1x_220121a,R L SL)) \
			fakeram_256x128,--lef $(PLATFORM)/lef/$(lef).lef) --lef $(TILE_VIEWS)/psu_tile.lef \
		$(foreach vt,R L SL,--cells $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --cells $(TILE_GDS) \
		--allow-empty 'fakeram_.*' $(ECO_DIR)/final.def $@ > $(ECO_DIR)/logs/gds.log 2>&1 \
	|| { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }

# EQUIVALENCE
# As equiv-top: a netlist of the ECO top, scan stitched, against the patched
# RTL, with the synthesis stages of the patched RTL as hints. The checker's
# copy of the netlist gives the three used spare flops the names of the
# registers they hold (flow/psu_cmd_done/registers.txt); under their spare
# names the search found no relation between the registers in 300 s, with
# either synthesis's stages as hints.
ECO_STAGES = $(ECO_DIR)/synth_stages

# $(1) netlist, $(2) check name
eco_equiv_run = work=$(ECO_CHECKS)/$(2) && rm -rf $$work && mkdir -p $$work/in && \
	test -d $(ECO_STAGES) || { echo "CHECK $(2) FAIL no $(ECO_STAGES)"; exit 1; }; \
	cp -r $(ECO_STAGES) $$work/in/stages && \
	cp $(TILE_VIEWS)/psu_tile_ss.lib $$work/in/ || { echo "CHECK $(2) FAIL no Liberty for psu_tile"; exit 1; }; \
	$(SYNTH_TOOL) ref --top psu --threads $(CHECK_THREADS) $(addprefix --lib ,$(CELL_LIBERTY) $(SRAM_LIBERTY)) \
		--blackbox psu_tile --remove-port scan_out \
		--findings $$work/in/ref.findings -o $$work/in/ref.v $(ECO_RTL) > $$work/ref.log 2>&1 \
		|| { tail -n 20 $$work/ref.log; echo "CHECK $(2) FAIL no reference"; exit 1; }; \
	$(PYTHON) scripts/strip_ports.py $(1) --top psu --ports scan_out -o $$work/in/net.v || exit 1; \
	$(PYTHON) scripts/rename_cells.py $$work/in/net.v --map $(ECO_FLOW)/registers.txt || exit 1; \
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings && golden_x=dont_care; \
	sed -e "s|@TOP@|psu|g" -e "s|@CLOCKS@|'clk', 'pclk'|" -e "s|@SCAN_ENABLE@|scan_en|" -e "s|@CONTROL_RULE@|off|" \
		-e "s|@GOLDEN_X@|$$golden_x|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
		-e "s|@LIBERTY@|$(call yaml_list,$(CELL_LIBERTY) $(SRAM_LIBERTY) in/psu_tile_ss.lib)|" \
		tools/eqcheck.yaml.in > $$work/job.yaml && \
	stale=; ! md5sum --quiet -c $(ECO_DIR)/synth.md5 > /dev/null 2>&1 \
		&& stale=", and its RTL or constraints changed after synthesis"; \
	cd $$(realpath $$work) && start=$$(date +%s) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep 'Verdict' run.log | tail -n 1 | cut -c1-400; \
	if [ $$status -eq 0 ]; then echo "CHECK $(2) PASS in $$seconds s, golden_x $$golden_x"; \
	else echo "CHECK $(2) FAIL exit $$status in $$seconds s$$stale, see $$work/run.log"; exit 1; fi

equiv-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/synth.v
	@$(call eco_equiv_run,$(ECO_DIR)/final.v,equiv_eco)

# The edited netlist, before routing, for a quick proof of the edit.
equiv-eco-edit: $(ECO_DIR)/edit.odb $(ECO_DIR)/synth.v
	@$(call eco_equiv_run,$(ECO_DIR)/edit.v,equiv_eco_edit)

# The bad input is a copy of the ECO netlist in which the spare that keeps or
# sets CMD_DONE is an OAI22 in place of its AOI22. The proof must fail on it.
equiv-eco-bad: $(ECO_DIR)/final.odb $(ECO_DIR)/synth.v
	@mkdir -p $(ECO_CHECKS)
	@sed 's/^ AOI22x1_ASAP7_75t_L spare_g01_aoi22x1_0 / OAI22x1_ASAP7_75t_L spare_g01_aoi22x1_0 /' \
		$(ECO_DIR)/final.v > $(ECO_CHECKS)/final_bad.v
	@diff $(ECO_DIR)/final.v $(ECO_CHECKS)/final_bad.v | grep '^>' || { echo "no spare_g01_aoi22x1_0 in the netlist"; exit 1; }
	@$(call eco_equiv_run,$(ECO_CHECKS)/final_bad.v,equiv_eco_bad)

# ECO TOP CHECKS
# The own scripts that judge the top's layout, run on the ECO level's layout
# and on its sign-off run. Everything they write stays in the level's folder.
ECO_SIGNOFF = $(BUILD)/signoff/$(ECO_NAME)
ECO_REPORTS = $(ECO_DIR)/reports

.PHONY: views-eco check-views-eco check-views-eco-bad intertile-nets-eco cell-mix-eco \
	flat-timing-eco array-skew-eco flat-compare-eco ir-sum-eco

# TIMING AND ABSTRACT VIEWS
# As the top's views, one corner a session, on the parasitics of the ECO's
# own sign-off run.
ECO_VIEW_SPEF = $(ECO_SIGNOFF)/parasitics
ECO_VIEWS = $(addprefix $(ECO_DIR)/views/psu,.lef _ss.lib _ff.lib _tt.lib)

views-eco: $(ECO_VIEWS)

$(ECO_DIR)/views/views.md5: FORCE | $(ECO_DIR)/final.odb $(psu_tile_VIEWS)
	@test -f $(ECO_VIEW_SPEF)/SS.spef \
		|| { echo "no parasitics in $(ECO_VIEW_SPEF): run the sign-off of $(ECO_NAME) first"; exit 1; }
	@$(call stamp,$@,$(ECO_DIR)/final.odb $(addprefix $(ECO_VIEW_SPEF)/,SS.spef FF.spef TT.spef) \
		flow/psu/views.tcl $(psu_VIEW_SDC) $(addprefix $(TILE_VIEWS)/psu_tile,_ss.lib _ff.lib _tt.lib) \
		$(flow_common))

$(ECO_VIEWS) &: $(ECO_DIR)/views/views.md5
	mkdir -p $(ECO_REPORTS) && \
	$(foreach corner,SS FF TT,BUILD_DIR=$(ECO_DIR) CORNER=$(corner) VIEW_SOURCE=final \
		VIEW_SDC=$(psu_VIEW_SDC) VIEW_SPEF=$(ECO_VIEW_SPEF)/$(corner).spef THREADS=$(THREADS) \
		$(LAYOUT_TOOL) -exit flow/psu/views.tcl > $(ECO_REPORTS)/views_$(corner).log 2>&1 \
	|| { tail -n 20 $(ECO_REPORTS)/views_$(corner).log; exit 1; };) true

check-views-eco: $(ECO_VIEWS)
	@$(PYTHON) scripts/check_views.py --views $(ECO_DIR)/views --timing $(ECO_SIGNOFF)/timing \
		--liberty $(VIEW_CHECK_LIBERTY) --mode $(psu_VIEW_MODE) --corners SS TT FF

# The bad input is the slow view under the fast name, as for the top.
check-views-eco-bad: $(ECO_VIEWS)
	@rm -rf $(ECO_CHECKS)/views_bad && mkdir -p $(ECO_CHECKS)/views_bad
	@cp $(ECO_DIR)/views/psu_ss.lib $(ECO_CHECKS)/views_bad/psu_ss.lib
	@sed 's/^library (psu_ss)/library (psu_ff)/' $(ECO_DIR)/views/psu_ss.lib > $(ECO_CHECKS)/views_bad/psu_ff.lib
	@$(PYTHON) scripts/check_views.py --views $(ECO_CHECKS)/views_bad --timing $(ECO_SIGNOFF)/timing \
		--liberty $(VIEW_CHECK_LIBERTY) --mode $(psu_VIEW_MODE) --corners SS FF

# LAYOUT
intertile-nets-eco: $(ECO_DIR)/final.odb
	@$(PYTHON) scripts/intertile_nets.py --def $(ECO_DIR)/final.def --lef $(TILE_LEF)

cell-mix-eco: $(ECO_DIR)/final.odb
	@$(PYTHON) scripts/cell_mix.py --name cell_mix_$(ECO_NAME) --def $(ECO_DIR)/final.def \
		--lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)

# FLAT TIMING
# The top's sessions on the ECO layout, with the same tiles.
flat-timing-eco: $(ECO_REPORTS)/array_clock.txt

$(ECO_REPORTS)/array_clock.txt: $(ECO_DIR)/final.odb $(BUILD)/psu_tile/final.odb flow/psu/flat_timing.tcl \
		constraints/psu.func.sdc constraints/psu.shift.sdc
	mkdir -p $(ECO_REPORTS) && \
	$(foreach run,$(FLAT_RUNS),BUILD_DIR=$(ECO_DIR) TILE_BUILD_DIR=$(BUILD)/psu_tile THREADS=$(THREADS) \
		MODE=$(word 1,$(subst _, ,$(run))) CORNER=$(word 2,$(subst _, ,$(run))) \
		$(LAYOUT_TOOL) -exit flow/psu/flat_timing.tcl > $(ECO_REPORTS)/flat_$(run).log 2>&1 \
	|| { tail -n 20 $(ECO_REPORTS)/flat_$(run).log; exit 1; };) true

array-skew-eco: $(ECO_REPORTS)/array_clock.txt
	@$(PYTHON) scripts/array_skew.py --name array_skew_eco $<

flat-compare-eco: $(ECO_REPORTS)/array_clock.txt
	@$(PYTHON) scripts/flat_compare.py --flat $(ECO_REPORTS) --signoff $(ECO_SIGNOFF) \
		--pending signoff/pending -o $(ECO_REPORTS)/flat_compare.rst

# SIGN-OFF REPORTS
ir-sum-eco:
	@$(PYTHON) scripts/ir_sum.py --name ir_sum_eco --tile $(BUILD)/signoff/psu_tile/report.json \
		--top $(ECO_SIGNOFF)/report.json
