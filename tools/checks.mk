# OWN CHECKS
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck
CHECK_THREADS = 4
CHECKS = $(BUILD)/checks
PYTHON = python3

.PHONY: checks xcheck-rtl xcheck-tile xcheck-top xcheck-bad xcheck-powerup-bad scan-shift-tile scan-shift-top \
	scan-shift-spares-bad equiv-tile equiv-top equiv-bad intertile-nets cell-mix-tile cell-mix-top array-skew ir-sum \
	spare-map-used-bad check-scripts

checks: xcheck-rtl xcheck-tile xcheck-top scan-shift-tile scan-shift-top equiv-tile equiv-top \
	intertile-nets cell-mix-tile cell-mix-top array-skew ir-sum

# KIT FILES
KIT = $(FLOW_HOME)/platforms/asap7
CELL_MODELS = $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
	$(KIT)/verilog/stdcell/empty.v
CELL_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIBERTY = $(KIT)/lib/NLDM/fakeram_256x128.lib
SRAM_LEF = $(KIT)/lef/fakeram_256x128.lef
TILE_LEF = $(BUILD)/psu_tile/views/psu_tile.lef

# The project's own SRAM model writes whole words, unlike the kit's.
SIM_MODELS = tb/models/fakeram_256x128.sv

# LAST NETLIST OF A LEVEL
# The netlist is written from the level's newest database, by stage, or is
# the synthesized one while no layout exists.
CHECK_STAGES = final route cts place
layout_db = $(firstword $(foreach stage,$(CHECK_STAGES),$(wildcard $(BUILD)/$(1)/$(stage).odb)))
layout_def = $(or $(firstword $(foreach stage,$(CHECK_STAGES),$(wildcard $(BUILD)/$(1)/$(stage).def))),\
	$(BUILD)/$(1)/place.def)

$(CHECKS)/%/netlist.v: FORCE
	@mkdir -p $(dir $@)
	@if [ -n "$(call layout_db,$*)" ]; then \
		DB=$(call layout_db,$*) NETLIST=$@ $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -exit scripts/write_netlist.tcl \
			> $(CHECKS)/$*/netlist.log 2>&1 || { tail -n 20 $(CHECKS)/$*/netlist.log; exit 1; }; \
		echo "$*: netlist of $(call layout_db,$*)"; \
	elif [ -f $(BUILD)/$*/synth.v ]; then \
		cp $(BUILD)/$*/synth.v $@; \
		echo "$*: synthesized netlist, no layout yet"; \
	else \
		echo "$*: no netlist under $(BUILD)/$*"; \
		exit 1; \
	fi

# The kit's cell models are RVT only, so the simulation copy names every cell
# by its RVT twin, which has the same function.
$(CHECKS)/%/netlist_sim.v: $(CHECKS)/%/netlist.v
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $< > $@

# FOUR-STATE RESET CHECK
# The bench starts from X with unknown data inputs, applies both resets and
# fails if a control output is unknown in the 200 pclk cycles after them.
# Netlists run without their specify blocks, as functional models.
XCHECK_BENCH = tests/xcheck_tb.sv
xcheck_run = mkdir -p $(CHECKS)/xcheck && \
	$(SIM_TOOL) sim --top psu_xcheck_tb --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) \
		$(1) $(XCHECK_BENCH) > $(CHECKS)/xcheck/$(2).log 2>&1; \
	status=$$?; grep '^CHECK' $(CHECKS)/xcheck/$(2).log || tail -n 20 $(CHECKS)/xcheck/$(2).log; exit $$status

xcheck-rtl:
	@$(call xcheck_run,$(psu_RTL) $(SIM_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv,rtl)

xcheck-tile: $(CHECKS)/psu_tile/netlist_sim.v
	@$(call xcheck_run,$(filter-out rtl/psu_tile.sv,$(psu_RTL)) $(SIM_MODELS) $< $(CELL_MODELS),tile)

xcheck-top: $(CHECKS)/psu/netlist_sim.v $(CHECKS)/psu_tile/netlist_sim.v
	@$(call xcheck_run,$(firstword $(psu_RTL)) $(SIM_MODELS) $^ $(CELL_MODELS),top)

# The bad input is a patch that takes the reset off the output buffer's
# record count, applied to a scratch copy of the RTL.
xcheck-bad:
	@rm -rf $(CHECKS)/xcheck/bad && mkdir -p $(CHECKS)/xcheck/bad && cp -r rtl $(CHECKS)/xcheck/bad/
	@patch -s -d $(CHECKS)/xcheck/bad -p1 < tests/cases/checks/xcheck_bad.patch
	@$(call xcheck_run,$(addprefix $(CHECKS)/xcheck/bad/,$(psu_RTL)) $(SIM_MODELS) \
		tb/cells/ICGx1_ASAP7_75t_R.sv,bad)

# The bad input of the power-up case is a copy of the RTL with CMD_DONE set
# four cycles late (tests/cases/checks/cmd_done_later_set.patch), whose late
# path can still set the bit after the first transfer's clear. Two cycles, as
# in the bench's bound case, no longer reach past the power-up reset since
# the synchronizer asserts with the pin. The target
# passes on to check-scripts a CHECK xcheck FAIL line only when the check
# failed on IRQ_STATUS[4] after that clear; any other outcome prints an error
# line and stops.
XCHECK_POWERUP_BAD = $(CHECKS)/xcheck/powerup_bad
XCHECK_POWERUP_PATCH = cmd_done_later_set

xcheck-powerup-bad:
	@rm -rf $(XCHECK_POWERUP_BAD) && mkdir -p $(XCHECK_POWERUP_BAD) && cp -r rtl $(XCHECK_POWERUP_BAD)/
	@patch -s -d $(XCHECK_POWERUP_BAD) -p1 < tests/cases/checks/$(XCHECK_POWERUP_PATCH).patch \
		|| { echo "CHECK xcheck_powerup_bad ERROR the patch does not apply"; exit 1; }
	@( $(call xcheck_run,$(addprefix $(XCHECK_POWERUP_BAD)/,$(psu_RTL)) $(SIM_MODELS) \
		tb/cells/ICGx1_ASAP7_75t_R.sv,powerup_bad) ) > /dev/null 2>&1; status=$$?; \
	log=$(CHECKS)/xcheck/powerup_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'IRQ_STATUS\[4' $$log && grep -q '^CHECK xcheck FAIL' $$log; then \
		grep -m 1 'IRQ_STATUS\[4' $$log; grep -m 1 '^CHECK xcheck FAIL' $$log; exit 1; \
	else tail -n 20 $$log | sed "s/^CHECK/check/"; echo "CHECK xcheck_powerup_bad ERROR exit $$status without a check of IRQ_STATUS[4]"; exit 2; fi

# SCAN SHIFT
# The harness is generated from the stitched netlist, with the chain lengths
# and inversions traced through it.
# $(1) netlists, $(2) harness options, $(3) level, $(4) other simulation models
scan_shift_run = $(PYTHON) scripts/scan_harness.py $(1) $(2) --name scan_shift_$(3) \
		-o $(CHECKS)/$(3)/scan_harness.sv && \
	$(SIM_TOOL) sim --top scan_shift_harness -nospecify --threads $(CHECK_THREADS) \
		$(CHECKS)/$(3)/scan_harness.sv $(1) $(4) $(CELL_MODELS) > $(CHECKS)/$(3)/scan_shift.log 2>&1; \
	status=$$?; grep '^CHECK' $(CHECKS)/$(3)/scan_shift.log || tail -n 20 $(CHECKS)/$(3)/scan_shift.log; exit $$status

TILE_CHAIN_REPORT = $(BUILD)/psu_tile/reports/scan_chains.txt

scan-shift-tile: $(CHECKS)/psu_tile/netlist_sim.v
	@$(call scan_shift_run,$<,--top psu_tile --clocks clk --scan-enable scan_en_in \
		$(if $(wildcard $(TILE_CHAIN_REPORT)),--lengths $(TILE_CHAIN_REPORT)),psu_tile)

scan-shift-top: $(CHECKS)/psu/netlist_sim.v $(CHECKS)/psu_tile/netlist_sim.v
	@$(call scan_shift_run,$^,--top psu --clocks clk pclk --scan-enable scan_en,psu,$(SIM_MODELS))

# USED SPARE FLOPS
# After an ECO, --used-spares names the spare flops that it put on a chain.
# The small cases are a chain through a used spare flop beside an unused
# group.
# $(1) case name, $(2) PASS or FAIL expected, $(3) command. The description
# script has no CHECK line, so a case passes on its exit code and message.
description_case = log=$(CHECKS)/cases/$(1).log; mkdir -p $(CHECKS)/cases; \
	( $(3) ) > $$log 2>&1; status=$$?; \
	if [ $(2) = PASS ]; then test $$status -eq 0 && grep -q '^scan_description: .* written to' $$log; \
	else test $$status -eq 1 && grep -q '^scan_description: ' $$log && ! grep -q '^Traceback' $$log; fi \
	&& echo "$(1): $(2) as expected: $$(grep -m 1 '^scan_description' $$log)" \
	|| { cat $$log; echo "$(1): $(2) expected"; exit 1; }

spares_harness = $(PYTHON) scripts/scan_harness.py $(CASES)/scan_spares.v --top scan_case --scan-enable scan_en \
	--name scan_shift_case $(if $(1),--used-spares $(CASES)/$(1).txt) -o $(CHECKS)/cases/scan_spares.sv
spares_description = $(PYTHON) scripts/scan_description.py $(CASES)/scan_spares.v --top scan_case --clocks clk \
	--shift-sdc $(CASES)/scan_spares.sdc $(if $(1),--used-spares $(CASES)/$(1).txt) -o $(CHECKS)/cases/scan_spares.rst

scan-shift-spares-bad:
	@$(call check_case,scan_spares_used,PASS,$(call spares_harness,scan_spares_used) && \
		$(SIM_TOOL) sim --top scan_shift_harness -nospecify --threads 1 \
			$(CHECKS)/cases/scan_spares.sv $(CASES)/scan_spares.v $(CELL_MODELS))
	@$(call check_case,scan_spares_unlisted,FAIL,$(call spares_harness,))
	@$(call check_case,scan_spares_off_chain,FAIL,$(call spares_harness,scan_spares_off_chain))
	@$(call check_case,scan_spares_unknown,FAIL,$(call spares_harness,scan_spares_unknown))
	@$(call description_case,scan_description_spares_used,PASS,$(call spares_description,scan_spares_used))
	@$(call description_case,scan_description_spares_unlisted,FAIL,$(call spares_description,))
	@$(call description_case,scan_description_spares_off_chain,FAIL,$(call spares_description,scan_spares_off_chain))

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. The scan
# outputs are taken off both sides and the scan enable is held at 0. A level
# with several clocks turns the control rule off, and an x in the reference
# lets either value pass, as the reference's findings ask.
#
# A hardened block is a black box in the reference and is given to the
# checker by its slow-corner Liberty, not by the reference's .boxes file. The
# synthesis stages instantiate the block but are read with the libraries
# alone, so without its Liberty every stage is left out and the search finds
# no relation between the registers.
EQUIV_BUDGET_S = 300

# $(1) level, $(2) RTL, $(3) hardened blocks, $(4) clocks, $(5) scan enable, $(6) control rule,
# $(7) netlist, $(8) check name
eqcheck_run = work=$(CHECKS)/$(1)/$(8) && rm -rf $$work && mkdir -p $$work/in && \
	test -d $(BUILD)/$(1)/synth_stages || { echo "CHECK $(8)_$(1) FAIL no $(BUILD)/$(1)/synth_stages"; exit 1; }; \
	cp -r $(BUILD)/$(1)/synth_stages $$work/in/stages && \
	for block in $(3); do \
		cp $(BUILD)/$$block/views/$${block}_ss.lib $$work/in/ \
			|| { echo "CHECK $(8)_$(1) FAIL no Liberty for $$block"; exit 1; }; \
	done && \
	$(SYNTH_TOOL) ref --top $(1) --threads $(CHECK_THREADS) $(addprefix --lib ,$(CELL_LIBERTY) $(SRAM_LIBERTY)) \
		$(addprefix --blackbox ,$(3)) --remove-port scan_out \
		--findings $$work/in/ref.findings -o $$work/in/ref.v $(2) > $$work/ref.log 2>&1 \
		|| { tail -n 20 $$work/ref.log; echo "CHECK $(8)_$(1) FAIL no reference"; exit 1; }; \
	$(PYTHON) scripts/strip_ports.py $(7) --top $(1) --ports scan_out -o $$work/in/net.v || exit 1; \
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings && golden_x=dont_care; \
	sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(call yaml_list,$(4))|" -e "s|@SCAN_ENABLE@|$(5)|" -e "s|@CONTROL_RULE@|$(6)|" \
		-e "s|@GOLDEN_X@|$$golden_x|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
		-e "s|@LIBERTY@|$(call yaml_list,$(CELL_LIBERTY) $(SRAM_LIBERTY) $(foreach block,$(3),in/$(block)_ss.lib))|" \
		tools/eqcheck.yaml.in > $$work/job.yaml && \
	stale=; test -f $(BUILD)/$(1)/synth.md5 && ! md5sum --quiet -c $(BUILD)/$(1)/synth.md5 > /dev/null 2>&1 \
		&& stale=", and its RTL or constraints changed after synthesis"; \
	cd $$(realpath $$work) && start=$$(date +%s) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -m 1 'ladder left out' run.log | cut -c1-300; grep 'Verdict' run.log | tail -n 1 | cut -c1-400; \
	if [ $$status -eq 0 ]; then echo "CHECK $(8)_$(1) PASS in $$seconds s, golden_x $$golden_x"; \
	else echo "CHECK $(8)_$(1) FAIL exit $$status in $$seconds s$$stale, see $$work/run.log"; exit 1; fi

comma = ,
empty =
space = $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

equiv-tile: $(CHECKS)/psu_tile/netlist.v
	@$(call eqcheck_run,psu_tile,$(psu_tile_RTL),,clk,scan_en_in,on,$<,equiv)

equiv-top: $(CHECKS)/psu/netlist.v
	@$(call eqcheck_run,psu,$(psu_RTL),psu_tile,clk pclk,scan_en,off,$<,equiv)

# The bad input is a copy of the top's last netlist in which the first
# XOR2x2 is made an XNOR2x2. The proof must fail on it.
BAD_NETLIST = $(CHECKS)/psu/netlist_bad.v

equiv-bad: $(CHECKS)/psu/netlist.v
	@sed '0,/ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' $< > $(BAD_NETLIST)
	@diff $< $(BAD_NETLIST) | grep '^>' || { echo "no XOR2x2 in $<"; exit 1; }
	@$(call eqcheck_run,psu,$(psu_RTL),psu_tile,clk pclk,scan_en,off,$(BAD_NETLIST),equiv_bad)

# LAYOUT TARGETS
intertile-nets:
	@$(PYTHON) scripts/intertile_nets.py --def $(call layout_def,psu) --lef $(TILE_LEF)

cell-mix-tile:
	@$(PYTHON) scripts/cell_mix.py --name cell_mix_psu_tile --def $(call layout_def,psu_tile) --lef $(CELL_LEFS)

cell-mix-top:
	@$(PYTHON) scripts/cell_mix.py --name cell_mix_psu --def $(call layout_def,psu) \
		--lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)

# Written by the top flow in the format that the script describes, with
# every register clock pin of the top and the 16 tiles.
SKEW_REPORT = $(BUILD)/psu/reports/array_clock.txt

array-skew:
	@$(PYTHON) scripts/array_skew.py $(SKEW_REPORT)

ir-sum:
	@$(PYTHON) scripts/ir_sum.py --tile $(BUILD)/signoff/psu_tile/report.json --top $(BUILD)/signoff/psu/report.json

# SPARE MAP AFTER AN ECO
# USED_SPARES names the ECO's list of used spares. The bad input is a list
# naming a spare that the top lacks, on the top's finished database, and the
# map must not be written.
SPARE_MAP_BAD = $(CHECKS)/spare_map_bad

spare-map-used-bad:
	@test -f $(BUILD)/psu/final.odb || { echo "spare_map_unknown: no $(BUILD)/psu/final.odb"; exit 1; }
	@rm -rf $(SPARE_MAP_BAD) && mkdir -p $(SPARE_MAP_BAD)/reports
	@ln -s $(abspath $(BUILD)/psu/final.odb) $(SPARE_MAP_BAD)/final.odb
	@USED_SPARES=$(CASES)/spares/used_unknown.txt BUILD_DIR=$(SPARE_MAP_BAD) THREADS=$(CHECK_THREADS) \
		$(LAYOUT_TOOL) -exit flow/psu/spare_map.tcl > $(SPARE_MAP_BAD)/spare_map.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'spare_g00_nand4x1_0 is not a spare cell of psu' $(SPARE_MAP_BAD)/spare_map.log \
		&& [ ! -e $(SPARE_MAP_BAD)/reports/spare_map.tsv ]; then \
		echo "spare_map_unknown: FAIL as expected: $$(grep -m 1 'is not a spare cell' $(SPARE_MAP_BAD)/spare_map.log)"; \
	else tail -n 20 $(SPARE_MAP_BAD)/spare_map.log; echo "spare_map_unknown: FAIL expected"; exit 1; fi

# TESTS OF THE CHECKS
# Each check runs on its deliberately bad input, which must fail with a
# CHECK line, and on its good one where there is one, which must pass.
CASES = tests/cases/checks

# $(1) case name, $(2) PASS or FAIL expected, $(3) command
check_case = log=$(CHECKS)/cases/$(1).log; mkdir -p $(CHECKS)/cases; \
	( $(3) ) > $$log 2>&1; status=$$?; \
	if [ $(2) = PASS ]; then test $$status -eq 0 && grep -q '^CHECK .* PASS' $$log; \
	else test $$status -ne 0 && grep -q '^CHECK .* FAIL' $$log; fi \
	&& echo "$(1): $(2) as expected: $$(grep -m 1 '^CHECK' $$log)" \
	|| { cat $$log; echo "$(1): $(2) expected"; exit 1; }

case_harness = $(PYTHON) scripts/scan_harness.py $(CASES)/scan_$(1).v --top scan_case --scan-enable scan_en \
	--name scan_shift_case -o $(CHECKS)/cases/scan_$(1).sv && \
	$(SIM_TOOL) sim --top scan_shift_harness -nospecify --threads 1 \
		$(CHECKS)/cases/scan_$(1).sv $(CASES)/scan_$(1).v $(CELL_MODELS)

check-scripts:
	@$(call check_case,intertile_good,PASS,$(PYTHON) scripts/intertile_nets.py \
		--def $(CASES)/intertile_good.def --lef $(CASES)/tile.lef)
	@$(call check_case,intertile_bad,FAIL,$(PYTHON) scripts/intertile_nets.py \
		--def $(CASES)/intertile_bad.def --lef $(CASES)/tile.lef)
	@$(call check_case,cell_mix_good,PASS,$(PYTHON) scripts/cell_mix.py \
		--def $(CASES)/cell_mix_good.def --lef $(CELL_LEFS))
	@$(call check_case,cell_mix_bad,FAIL,$(PYTHON) scripts/cell_mix.py \
		--def $(CASES)/cell_mix_bad.def --lef $(CELL_LEFS))
	@$(call check_case,array_skew_good,PASS,$(PYTHON) scripts/array_skew.py $(CASES)/array_skew_good.txt)
	@$(call check_case,array_skew_bad,FAIL,$(PYTHON) scripts/array_skew.py $(CASES)/array_skew_bad.txt)
	@$(call check_case,ir_sum_good,PASS,$(PYTHON) scripts/ir_sum.py \
		--tile $(CASES)/ir_tile.json --top $(CASES)/ir_top_good.json)
	@$(call check_case,ir_sum_bad,FAIL,$(PYTHON) scripts/ir_sum.py \
		--tile $(CASES)/ir_tile.json --top $(CASES)/ir_top_bad.json)
	@$(call check_case,scan_shift_good,PASS,$(call case_harness,good))
	@$(call check_case,scan_shift_bad,FAIL,$(call case_harness,bad))
	@$(call check_case,xcheck_good,PASS,$(MAKE) --no-print-directory xcheck-rtl)
	@$(call check_case,xcheck_bad,FAIL,$(MAKE) --no-print-directory xcheck-bad)
	@$(call check_case,xcheck_powerup_bad,FAIL,$(MAKE) --no-print-directory xcheck-powerup-bad)
	@$(call check_case,flat_compare_good,PASS,$(PYTHON) scripts/flat_compare.py --flat $(CASES)/flat_compare/good \
		--signoff $(CASES)/flat_compare/signoff --pending $(CASES)/flat_compare/pending)
	@$(call check_case,flat_compare_bad,FAIL,$(PYTHON) scripts/flat_compare.py --flat $(CASES)/flat_compare/bad \
		--signoff $(CASES)/flat_compare/signoff --pending $(CASES)/flat_compare/pending)
	@$(MAKE) --no-print-directory scan-shift-spares-bad check-spares-used-bad
	@$(MAKE) --no-print-directory reset-timing-bad
