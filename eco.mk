# ECO LEVELS
# An ECO is built as a level of its own, psu_cmd_done, from the released top.
# Its RTL and testbench are copies of rtl/ and tb/ with the patches in
# eco/cmd_done applied, so rtl/ and tb/ keep their 2.0 content and the 2.0
# databases rebuild unchanged.
ECO_NAME = psu_cmd_done
ECO_PATCHES = eco/cmd_done
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src

.PHONY: eco-source eco-bench eco-bench-bad

eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.md5: FORCE
	@$(call stamp,$@,$(wildcard rtl/*.sv) tb/psu_tb.sv design.json $(wildcard $(ECO_PATCHES)/*.patch) \
		$(wildcard $(ECO_PATCHES)/bench_runs.txt) scripts/eco_source.py)

$(ECO_SRC)/design.json: $(ECO_DIR)/source.md5
	python3 scripts/eco_source.py --patches $(ECO_PATCHES) --out $(ECO_SRC)

# TESTBENCH
# The patched bench is built from the RTL, the SRAM model and then the bench
# files, in that order, as the bench builds of bench.mk are. Every run of the
# patched design description must end in BENCH PASS.
ECO_BENCH = $(ECO_DIR)/bench
ECO_BENCH_BAD = $(ECO_DIR)/bench_bad
ECO_BENCH_MODELS = $(BENCH_MODELS)

# $(1) design description that gives the RTL, $(2) build folder
eco_bench_build = python3 -c 'import json, sys; rtl, patched = (json.load(open(name)) for name in sys.argv[1:3]); \
		print("\n".join(["--top-module", patched["bench"]["top"]] + rtl["files"] + sys.argv[3:] \
		+ patched["bench"]["files"]))' $(1) $(ECO_SRC)/design.json $(ECO_BENCH_MODELS) > $(2)/files.f && \
	$(call bench_build,$(2)/files.f,$(2))

# A run passes when it exits normally and its last BENCH line is BENCH PASS,
# and fails as the bad input must when a BENCH FAIL line names CMD_DONE.
# $(1) build folder, $(2) file of runs (one plusargs entry a line), $(3) PASS or FAIL
eco_bench_runs = period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
		$(ECO_SRC)/design.json) && count=0 && wrong=0 && \
	while read -r run; do \
		test -n "$$run" || continue; \
		name=$$(echo $$run | tr -d + | tr ' ' ,); \
		count=$$((count + 1)); \
		$(1)/bench $$run +period_ns=$$period < /dev/null > $(1)/$$name.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $(1)/$$name.log \
			&& [ "$$(grep '^BENCH' $(1)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then verdict=PASS; \
		elif [ $$status -eq 0 ] && grep -q '^BENCH FAIL.*CMD_DONE' $(1)/$$name.log; then verdict=FAIL; \
		else verdict=ERROR; fi; \
		echo "CHECK bench $$name $$verdict$$(grep -m 1 '^BENCH FAIL' $(1)/$$name.log | sed 's/^/ /')"; \
		[ $$verdict = $(3) ] || wrong=$$((wrong + 1)); \
	done < $(2); \
	echo "$$count runs, $$wrong not $(3)"; \
	test $$count -gt 0 && test $$wrong -eq 0

$(ECO_BENCH)/bench.md5: FORCE | $(ECO_SRC)/design.json
	@$(call stamp,$@,$(ECO_SRC)/design.json $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/psu_tb.sv $(ECO_BENCH_MODELS) \
		tb/cells/*.sv)

$(ECO_BENCH)/bench: $(ECO_BENCH)/bench.md5
	$(call eco_bench_build,$(ECO_SRC)/design.json,$(ECO_BENCH))

eco-bench: $(ECO_BENCH)/bench
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(ECO_SRC)/design.json > $(ECO_BENCH)/runs.txt
	@$(call eco_bench_runs,$(ECO_BENCH),$(ECO_BENCH)/runs.txt,PASS)

# The bad input is the released 2.0 RTL under the patched bench: the runs
# that the ECO adds must fail on its CMD_DONE checks.
$(ECO_BENCH_BAD)/bench.md5: FORCE | $(ECO_SRC)/design.json
	@$(call stamp,$@,design.json rtl/*.sv $(ECO_SRC)/design.json $(ECO_SRC)/tb/psu_tb.sv $(ECO_BENCH_MODELS) \
		tb/cells/*.sv)

$(ECO_BENCH_BAD)/bench: $(ECO_BENCH_BAD)/bench.md5
	$(call eco_bench_build,design.json,$(ECO_BENCH_BAD))

eco-bench-bad: $(ECO_BENCH_BAD)/bench
	@$(call eco_bench_runs,$(ECO_BENCH_BAD),$(ECO_PATCHES)/bench_runs.txt,FAIL)

# PICTURE
# The APB corner of the ECO top, cells only, with the spares that the edit
# uses outlined and the wiring of the changed nets drawn by layer (M1 and M2
# blue, M3 red, M4 orange, M5 green).
ECO_PICTURE_AREA = 8 126 36 136

.PHONY: picture-eco

picture-eco: $(ECO_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_DIR)/final.def AREA="$(ECO_PICTURE_AREA)" TILE_VIEWS=$(TILE_VIEWS) \
		RESOLUTION=0.02 IMAGE=$(ECO_DIR)/reports/eco_cells.png $(PICTURE_TOOL) -exit flow/common/area_picture.tcl
	$(PYTHON) flow/common/mark_picture.py $(ECO_DIR)/reports/eco_cells.png $(ECO_DIR)/reports/eco_spares.png \
		--def $(ECO_DIR)/final.def --lef $(CELL_LEFS) --area $(ECO_PICTURE_AREA) \
		--match $$(grep -v '^#' flow/psu_cmd_done/used_spares.txt | awk '{print $$1}')
	$(PYTHON) flow/psu_cmd_done/mark_wires.py --def $(ECO_DIR)/final.def --nets $(ECO_DIR)/reports/changed_nets.txt \
		--area $(ECO_PICTURE_AREA) $(ECO_DIR)/reports/eco_spares.png runs/psu_cmd_done_eco.png

# ECO CHECKS
# The ECO top against its spare plan and the released top's masks. The top
# is read from ECO_STAGE, final once the ECO is routed; edit reads the edited
# netlist and DEF before routing. The targets that run the simulator or the
# router are in tools/eco_checks.mk.
ECO_USED_SPARES = flow/$(ECO_NAME)/used_spares.txt
ECO_STAGE = final
ECO_GDS_BEFORE = $(BUILD)/psu/final.gds
ECO_GDS = $(ECO_DIR)/final.gds
LAYER_PROPERTIES = $(PLATFORM)/KLayout/asap7.lyp
MASK_CASES = $(CHECKS)/cases/masks

.PHONY: check-spares-eco check-spares-eco-bad compare-masks compare-masks-bad

# Reach figures over the plan's limit are printed as MISS lines and do not
# fail the check, since they follow from the cells that the edit took.
check-spares-eco: $(ECO_DIR)/$(ECO_STAGE).odb
	@$(call spare_check,$(ECO_DIR)/$(ECO_STAGE).def,$(SPARE_LEFS_psu),flow/psu/spares.txt,spares_$(ECO_NAME)) \
		--used $(ECO_USED_SPARES)

spare_used_case = $(call spare_check,$(CASES)/spares/$(1).def,$(CELL_LEFS),$(CASES)/spares/plan_used.txt,spares_case) \
	--used $(CASES)/spares/$(2).txt

# Each bad case must also fail on the item that it was made for.
# $(1) case name, $(2) the start of the item's FAIL line
spare_reason = grep -q '^FAIL $(2)' $(CHECKS)/cases/$(1).log || { echo "$(1): no line FAIL $(2)"; exit 1; }

check-spares-eco-bad:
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

mask_compare = test -n "$(GDS_PYTHON)" || { echo "CHECK $(1) FAIL PYTHON_EXE must name a Python with the klayout module"; \
		exit 1; }; \
	$(GDS_PYTHON) scripts/compare_gds_layers.py $(2) $(3) --layers $(LAYER_PROPERTIES) --name $(1)

# The table is also kept as the hand-off's mask list.
compare-masks: $(ECO_GDS_BEFORE) $(ECO_GDS)
	@mkdir -p $(ECO_DIR)/reports
	@$(call mask_compare,masks_$(ECO_NAME),$(ECO_GDS_BEFORE),$(ECO_GDS)) > $(ECO_DIR)/reports/mask_layers.txt; \
	status=$$?; cat $(ECO_DIR)/reports/mask_layers.txt; exit $$status

# The cases are written by their generator, since no GDS is kept in the
# repository.
compare-masks-bad:
	@test -n "$(GDS_PYTHON)" || { echo "CHECK masks_case FAIL PYTHON_EXE must name a Python with the klayout module"; \
		exit 1; }
	@rm -rf $(MASK_CASES) && $(GDS_PYTHON) tests/cases/checks/masks/make_cases.py $(MASK_CASES) > /dev/null
	@$(call check_case,masks_metal,PASS,$(call mask_compare,masks_case,$(MASK_CASES)/base.gds,$(MASK_CASES)/metal.gds))
	@$(call check_case,masks_moved,FAIL,$(call mask_compare,masks_case,$(MASK_CASES)/base.gds,$(MASK_CASES)/moved.gds))
	@$(call check_case,masks_base_shape,FAIL,$(call mask_compare,masks_case,$(MASK_CASES)/base.gds,\
		$(MASK_CASES)/base_shape.gds))
	@$(call check_case,masks_cell_changed,FAIL,$(call mask_compare,masks_case,$(MASK_CASES)/base.gds,\
		$(MASK_CASES)/cell_changed.gds))

# FLOORPLAN
# The floorplan check on the ECO top's finished DEF, with the used spare
# flops on chain 11. Utilization is a placement figure, and the placement is
# the 2.0 top's, which [frozen] base_layers holds, so it is left out here.
# The bad input is the same DEF without the list of used spares: chain 11
# then holds three flops that the check does not count.
floorplan_eco = $(PYTHON) scripts/check_floorplan.py psu --def $(ECO_DIR)/final.def --no-utilization

.PHONY: check-floorplan-eco check-floorplan-eco-bad

check-floorplan-eco: $(ECO_DIR)/final.odb
	@$(floorplan_eco) --used-spares $(ECO_USED_SPARES)

check-floorplan-eco-bad: $(ECO_DIR)/final.odb
	@mkdir -p $(CHECKS)/cases
	@$(floorplan_eco) > $(CHECKS)/cases/floorplan_eco_unlisted.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL scan chains: -3 of' $(CHECKS)/cases/floorplan_eco_unlisted.log; then \
		echo "floorplan_eco_unlisted: FAIL as expected: $$(grep -m 1 '^FAIL scan' $(CHECKS)/cases/floorplan_eco_unlisted.log)"; \
	else cat $(CHECKS)/cases/floorplan_eco_unlisted.log; echo "floorplan_eco_unlisted: FAIL expected"; exit 1; fi

# BOUNDS OF REVISION 0x03
# The cmd_done run on two bad copies of the patched RTL: one whose status
# snapshot arrives a round late, which the check of the STATUS read five
# cycles after CMD_DONE must catch, and one whose CMD_DONE is set two cycles
# late, so that it can beat the clear by the first transfer after an APB
# reset. Each must fail with a line that names its check.
ECO_BOUND_BAD = $(ECO_DIR)/bench_bounds
ECO_BOUND_CASES = cmd_done_snapshot_late:without.the.command.s.effect cmd_done_late_set:first.transfer.after.an.APB.reset

.PHONY: eco-bench-bounds-bad

eco-bench-bounds-bad: | $(ECO_SRC)/design.json
	@for entry in $(ECO_BOUND_CASES); do \
		name=$${entry%%:*}; phrase=$${entry#*:}; folder=$(ECO_BOUND_BAD)/$$name; \
		rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO_SRC)/rtl $$folder/rtl && \
		patch -s -d $$folder -p1 < tests/cases/checks/$$name.patch \
			|| { echo "CHECK eco_bench_bounds_$$name ERROR the patch does not apply"; exit 1; }; \
		python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
			design["files"] = [sys.argv[2] + "/rtl/" + name.split("/")[-1] for name in design["files"]]; \
			json.dump(design, open(sys.argv[2] + "/design.json", "w"))' $(ECO_SRC)/design.json $$folder && \
		$(call eco_bench_build,$$folder/design.json,$$folder) || exit 1; \
		$$folder/bench +test=cmd_done +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$folder/cmd_done.log 2>&1; \
		status=$$?; line=$$(grep -m 1 "^BENCH FAIL.*$$phrase" $$folder/cmd_done.log); \
		if [ $$status -eq 0 ] && [ -n "$$line" ]; then \
			echo "CHECK eco_bench_bounds_$$name FAIL as expected: $$line"; \
		else tail -n 20 $$folder/cmd_done.log; \
			echo "CHECK eco_bench_bounds_$$name ERROR exit $$status, no failure of its check"; exit 1; fi; \
	done
