# ECO CHECKS WITH THE SIMULATOR AND THE ROUTER
# The scan shift of the ECO top, in which the spare flops that the edit put
# on a chain count as scan flops, and the ECO top's spare map.
ECO_NETLIST = $(ECO_DIR)/$(ECO_STAGE).v

.PHONY: scan-shift-eco scan-shift-eco-bad scan-shift-spares-bad spare-map-eco spare-map-eco-bad

# The ECO stage writes its own netlist, so it is only renamed to RVT here.
$(CHECKS)/$(ECO_NAME)/netlist_sim.v: FORCE | $(ECO_DIR)/$(ECO_STAGE).odb
	@mkdir -p $(dir $@)
	@test -f $(ECO_NETLIST) || { echo "CHECK scan_shift_$(ECO_NAME) FAIL no $(ECO_NETLIST)"; exit 1; }
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(ECO_NETLIST) > $@
	@echo "$(ECO_NAME): netlist $(ECO_NETLIST)"

ECO_SCAN_OPTIONS = --top psu --clocks clk pclk --scan-enable scan_en

scan-shift-eco: $(CHECKS)/$(ECO_NAME)/netlist_sim.v $(CHECKS)/psu_tile/netlist_sim.v
	@$(call scan_shift_run,$^,$(ECO_SCAN_OPTIONS) --used-spares $(ECO_USED_SPARES),$(ECO_NAME),$(SIM_MODELS))
	@$(PYTHON) scripts/scan_description.py $^ --top psu --shift-sdc constraints/psu.shift.sdc \
		--used-spares $(ECO_USED_SPARES) -o $(CHECKS)/$(ECO_NAME)/scan_chains.rst

# $(1) case name, $(2) PASS or FAIL expected, $(3) command. The description
# script has no CHECK line, so a case passes on its exit code and message.
description_case = log=$(CHECKS)/cases/$(1).log; mkdir -p $(CHECKS)/cases; \
	( $(3) ) > $$log 2>&1; status=$$?; \
	if [ $(2) = PASS ]; then test $$status -eq 0 && grep -q '^scan_description: .* written to' $$log; \
	else test $$status -eq 1 && grep -q '^scan_description: ' $$log && ! grep -q '^Traceback' $$log; fi \
	&& echo "$(1): $(2) as expected: $$(grep -m 1 '^scan_description' $$log)" \
	|| { cat $$log; echo "$(1): $(2) expected"; exit 1; }

# The bad inputs are the ECO netlist without the list of used spares, and
# the list with one more spare flop, which the edit left off the chains.
ECO_SPARES_EXTRA = $(CHECKS)/cases/used_spares_extra.txt

scan-shift-eco-bad: $(CHECKS)/$(ECO_NAME)/netlist_sim.v $(CHECKS)/psu_tile/netlist_sim.v
	@mkdir -p $(CHECKS)/cases
	@{ cat $(ECO_USED_SPARES); echo "spare_g02_sdfhx1_0  deliberately bad: left off the chains"; } > $(ECO_SPARES_EXTRA)
	@$(call check_case,scan_shift_eco_unlisted,FAIL,$(PYTHON) scripts/scan_harness.py $^ $(ECO_SCAN_OPTIONS) \
		--name scan_shift_$(ECO_NAME) -o $(CHECKS)/cases/scan_eco.sv)
	@$(call check_case,scan_shift_eco_off_chain,FAIL,$(PYTHON) scripts/scan_harness.py $^ $(ECO_SCAN_OPTIONS) \
		--used-spares $(ECO_SPARES_EXTRA) --name scan_shift_$(ECO_NAME) -o $(CHECKS)/cases/scan_eco.sv)
	@$(call description_case,scan_description_eco_unlisted,FAIL,$(PYTHON) scripts/scan_description.py $^ \
		--top psu --shift-sdc constraints/psu.shift.sdc -o $(CHECKS)/cases/scan_eco.rst)

# Small cases: a chain through a used spare flop beside an unused group.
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

# SPARE MAP
# The top's own map script, with the list of used spares, on the ECO's
# finished database.
$(ECO_DIR)/spare_map.md5: FORCE | $(ECO_DIR)/final.odb
	@$(call stamp,$@,$(ECO_DIR)/final.odb flow/psu/spare_map.tcl flow/common/spare_map.tcl $(ECO_USED_SPARES) \
		$(flow_common))

$(ECO_DIR)/reports/spare_map.tsv: $(ECO_DIR)/spare_map.md5
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && \
	USED_SPARES=$(ECO_USED_SPARES) BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS) \
		$(LAYOUT_TOOL) -exit flow/psu/spare_map.tcl > $(ECO_DIR)/logs/spare_map.log 2>&1 \
	|| { tail -n 20 $(ECO_DIR)/logs/spare_map.log; exit 1; }

spare-map-eco: $(ECO_DIR)/reports/spare_map.tsv

# The bad input is a list naming a spare that the released top lacks. The
# map must not be written.
SPARE_MAP_BAD = $(CHECKS)/spare_map_bad

spare-map-eco-bad:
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

# FOUR-STATE RESET CHECK
# As xcheck-top, with the ECO's netlist and the tile's.
.PHONY: xcheck-eco

xcheck-eco: $(CHECKS)/$(ECO_NAME)/netlist_sim.v $(CHECKS)/psu_tile/netlist_sim.v | $(ECO_SRC)/design.json
	@$(call xcheck_run,$(firstword $(ECO_RTL)) $(SIM_MODELS) $^ $(CELL_MODELS),eco)

# The bad input of the four-state check's power-up case is the patched RTL
# with CMD_DONE set two cycles late (tests/cases/checks/cmd_done_late_set.patch),
# whose late path can still set the bit after the first transfer's clear. The
# target passes on to check-scripts a CHECK xcheck FAIL line only when the
# check failed on IRQ_STATUS[4] after that clear; any other outcome prints an
# error line and stops.
XCHECK_POWERUP_BAD = $(CHECKS)/xcheck/powerup_bad

.PHONY: xcheck-powerup-bad

xcheck-powerup-bad: | $(ECO_SRC)/design.json
	@rm -rf $(XCHECK_POWERUP_BAD) && mkdir -p $(XCHECK_POWERUP_BAD) && cp -r $(ECO_SRC)/rtl $(XCHECK_POWERUP_BAD)/rtl
	@patch -s -d $(XCHECK_POWERUP_BAD) -p1 < tests/cases/checks/cmd_done_late_set.patch \
		|| { echo "CHECK xcheck_powerup_bad ERROR the patch does not apply"; exit 1; }
	@( $(call xcheck_run,$(addprefix $(XCHECK_POWERUP_BAD)/rtl/,$(notdir $(ECO_RTL))) $(SIM_MODELS) \
		tb/cells/ICGx1_ASAP7_75t_R.sv,powerup_bad) ) > /dev/null 2>&1; status=$$?; \
	log=$(CHECKS)/xcheck/powerup_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'IRQ_STATUS\[4' $$log && grep -q '^CHECK xcheck FAIL' $$log; then \
		grep -m 1 'IRQ_STATUS\[4' $$log; grep -m 1 '^CHECK xcheck FAIL' $$log; exit 1; \
	else tail -n 20 $$log | sed "s/^CHECK/check/"; echo "CHECK xcheck_powerup_bad ERROR exit $$status without a check of IRQ_STATUS[4]"; exit 2; fi
