# ECO LAYOUT
# The level psu_drain_irq is the released top with the change of eco.mk's
# patched RTL. Synthesis runs the top's own script on that RTL, a script
# compares its netlist with the released one and writes the edit, and the
# patch stage applies it to a copy of the released routed database, which it
# only reads. The timing ECO and the finish are the top's own stages, run in
# this level's folder, so they keep the top's margins and reports.
ECO_RTL = $(call design_files,$(ECO_SRC)/design.json)
ECO_RELEASED = $(BUILD)/psu
ECO_CHECKS = $(ECO_DIR)/checks

.PHONY: synth-eco edit-eco route-eco eco equiv-eco equiv-eco-bad scan-shift-eco check-eco-edit-bad \
	check-eco-difference

synth-eco: $(ECO_DIR)/synth.v
edit-eco: $(ECO_DIR)/edit.txt
route-eco: $(ECO_DIR)/route.odb
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/eco_difference.txt

# $(1) script, $(2) log name; the released database and the edit are named
# for the patch stage.
eco_layout = mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && \
	BUILD_DIR=$(ECO_DIR) FLOW_SDC=$(psu_FLOW_SDC) THREADS=$(THREADS) \
		RELEASED_DB=$(ECO_RELEASED)/final.odb EDIT=$(ECO_DIR)/edit.txt \
		$(LAYOUT_TOOL) -exit $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 \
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

# EDIT
# Fails when a register outside u_apb_regs changes function, or when the
# changed, added and removed registers differ from the expected list.
ECO_EXPECTED = flow/psu_drain_irq/expected_change.txt
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef $(TILE_VIEWS)/psu_tile.lef
ECO_FUNCTIONS = $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz)

# $(1) scope, $(2) expected list, $(3) edit, $(4) report
eco_edit_run = $(PYTHON) scripts/eco_patch.py --old $(ECO_RELEASED)/synth.v --new $(ECO_DIR)/synth.v \
	--layout $(ECO_RELEASED)/final.v --top psu --lef $(ECO_LEFS) --liberty $(ECO_FUNCTIONS) \
	--scope $(1) --expect $(2) --edit $(3) --report $(4)

$(ECO_DIR)/edit.md5: FORCE | $(ECO_DIR)/synth.v $(ECO_RELEASED)/final.odb
	@$(call stamp,$@,$(ECO_DIR)/synth.v $(ECO_RELEASED)/synth.v $(ECO_RELEASED)/final.v $(ECO_EXPECTED) \
		scripts/eco_patch.py scripts/netlist.py $(TILE_VIEWS)/psu_tile.lef)

$(ECO_DIR)/edit.txt: $(ECO_DIR)/edit.md5
	mkdir -p $(ECO_DIR)/reports
	$(call eco_edit_run,u_apb_regs,$(ECO_EXPECTED),$@,$(ECO_DIR)/reports/eco_cones.txt)

# The edit check must fail on a list that leaves out one of the changed
# registers, and on a scope that leaves out u_apb_regs.
check-eco-edit-bad: $(ECO_DIR)/synth.v
	@mkdir -p $(ECO_CHECKS)
	@$(call check_case,eco_edit_missing,FAIL,$(call eco_edit_run,u_apb_regs,$(CASES)/eco_expected_bad.txt,\
		$(ECO_CHECKS)/edit_bad.txt,$(ECO_CHECKS)/edit_bad.rpt))
	@$(call check_case,eco_edit_scope,FAIL,$(call eco_edit_run,u_core_bridge,$(ECO_EXPECTED),\
		$(ECO_CHECKS)/edit_bad.txt,$(ECO_CHECKS)/edit_bad.rpt))

# LAYOUT STAGES
eco_layout_common = flow/psu/corners.tcl flow/common/summary.tcl tools/layout_hooks.tcl \
	$(TILE_VIEWS)/psu_tile_ss.lib $(TILE_VIEWS)/psu_tile_ff.lib $(psu_FLOW_SDC) $(flow_common) tools/eco.mk

$(ECO_DIR)/route.md5: FORCE | $(ECO_DIR)/edit.txt $(ECO_RELEASED)/final.odb
	@$(call stamp,$@,$(ECO_DIR)/edit.txt $(ECO_RELEASED)/final.odb flow/psu_drain_irq/patch.tcl $(eco_layout_common))

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.md5
	$(call eco_layout,flow/psu_drain_irq/patch.tcl,patch)

$(ECO_DIR)/eco.md5: FORCE | $(ECO_DIR)/route.odb
	@$(call stamp,$@,$(ECO_DIR)/route.odb flow/psu/eco.tcl flow/common/eco.tcl $(eco_layout_common))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.md5
	$(call eco_layout,flow/psu/eco.tcl,eco)

$(ECO_DIR)/final.md5: FORCE | $(ECO_DIR)/eco.odb
	@$(call stamp,$@,$(ECO_DIR)/eco.odb flow/psu/finish.tcl flow/common/finish.tcl $(eco_layout_common))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.md5
	$(call eco_layout,flow/psu/finish.tcl,finish)

# DIFFERENCE
# Fails when a cell of the released layout has moved. The check's own cases
# are a small layout against itself and against a copy with one cell moved.
$(ECO_DIR)/reports/eco_difference.txt: $(ECO_DIR)/final.odb scripts/eco_difference.py
	$(PYTHON) scripts/eco_difference.py --before $(ECO_RELEASED)/final.def --after $(ECO_DIR)/final.def \
		--patch $(ECO_DIR)/reports/patch.txt --chains-before $(ECO_RELEASED)/reports/scan_chains.txt \
		--chains-after $(ECO_DIR)/reports/scan_chains.txt -o $@

eco_difference_case = $(PYTHON) scripts/eco_difference.py --before $(CASES)/eco_before.def --after $(CASES)/$(1).def \
	--patch /dev/null --chains-before $(CASES)/eco_chains.txt --chains-after $(CASES)/eco_chains.txt \
	-o $(ECO_CHECKS)/$(1)_difference.txt

check-eco-difference:
	@mkdir -p $(ECO_CHECKS)
	@$(call check_case,eco_difference_good,PASS,$(call eco_difference_case,eco_before))
	@$(call check_case,eco_difference_moved,FAIL,$(call eco_difference_case,eco_moved))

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
# As equiv-top: the routed netlist, scan stitched, against the patched RTL,
# with the synthesis stages of the patched RTL as hints.
# $(1) netlist, $(2) check name
eco_equiv_run = work=$(ECO_CHECKS)/$(2) && rm -rf $$work && mkdir -p $$work/in && \
	test -d $(ECO_DIR)/synth_stages || { echo "CHECK $(2) FAIL no $(ECO_DIR)/synth_stages"; exit 1; }; \
	cp -r $(ECO_DIR)/synth_stages $$work/in/stages && \
	cp $(TILE_VIEWS)/psu_tile_ss.lib $$work/in/ || { echo "CHECK $(2) FAIL no Liberty for psu_tile"; exit 1; }; \
	$(SYNTH_TOOL) ref --top psu --threads $(CHECK_THREADS) $(addprefix --lib ,$(CELL_LIBERTY) $(SRAM_LIBERTY)) \
		--blackbox psu_tile --remove-port scan_out \
		--findings $$work/in/ref.findings -o $$work/in/ref.v $(ECO_RTL) > $$work/ref.log 2>&1 \
		|| { tail -n 20 $$work/ref.log; echo "CHECK $(2) FAIL no reference"; exit 1; }; \
	$(PYTHON) scripts/strip_ports.py $(1) --top psu --ports scan_out -o $$work/in/net.v || exit 1; \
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

equiv-eco: $(ECO_DIR)/final.odb
	@$(call eco_equiv_run,$(ECO_DIR)/final.v,equiv_eco)

# The bad input is a copy of the ECO netlist in which the first inverter of
# the change is made a buffer. The proof must fail on it.
equiv-eco-bad: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_CHECKS)
	@sed '0,/ INVx1_ASAP7_75t_R eco_/s// BUFx2_ASAP7_75t_R eco_/' $(ECO_DIR)/final.v > $(ECO_CHECKS)/final_bad.v
	@diff $(ECO_DIR)/final.v $(ECO_CHECKS)/final_bad.v | grep '^>' || { echo "no inverter of the change"; exit 1; }
	@$(call eco_equiv_run,$(ECO_CHECKS)/final_bad.v,equiv_eco_bad)

# SCAN SHIFT
# As scan-shift-top, on the ECO netlist and the tile's routed netlist.
$(ECO_CHECKS)/psu_tile_sim.v: $(BUILD)/psu_tile/final.odb
	@mkdir -p $(ECO_CHECKS)
	DB=$< NETLIST=$(ECO_CHECKS)/psu_tile.v $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -exit scripts/write_netlist.tcl \
		> $(ECO_CHECKS)/psu_tile_netlist.log 2>&1 || { tail -n 20 $(ECO_CHECKS)/psu_tile_netlist.log; exit 1; }
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(ECO_CHECKS)/psu_tile.v > $@

$(ECO_CHECKS)/final_sim.v: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_CHECKS)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(ECO_DIR)/final.v > $@

scan-shift-eco: $(ECO_CHECKS)/final_sim.v $(ECO_CHECKS)/psu_tile_sim.v
	@$(PYTHON) scripts/scan_harness.py $^ --top psu --clocks clk pclk --scan-enable scan_en \
		--name scan_shift_eco -o $(ECO_CHECKS)/scan_harness.sv && \
	$(SIM_TOOL) sim --top scan_shift_harness -nospecify --threads $(CHECK_THREADS) \
		$(ECO_CHECKS)/scan_harness.sv $^ $(SIM_MODELS) $(CELL_MODELS) > $(ECO_CHECKS)/scan_shift.log 2>&1; \
	status=$$?; grep '^CHECK' $(ECO_CHECKS)/scan_shift.log || tail -n 20 $(ECO_CHECKS)/scan_shift.log; exit $$status
