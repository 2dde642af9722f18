# ECO TOP CHECKS
# The own scripts that judge the top's layout, run on the ECO level's layout
# and on its sign-off run. Everything they write stays in the level's folder.
ECO_SIGNOFF = $(BUILD)/signoff/$(ECO_NAME)
ECO_REPORTS = $(ECO_DIR)/reports

.PHONY: views-eco check-views-eco check-views-eco-bad intertile-nets-eco cell-mix-eco xcheck-eco \
	flat-timing-eco array-skew-eco flat-compare-eco ir-sum-eco sram-margin-eco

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
		$(flow_common) tools/eco_checks.mk)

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
# The result line keeps the name that the hand-off package looks for.
intertile-nets-eco: $(ECO_DIR)/final.odb
	@$(PYTHON) scripts/intertile_nets.py --def $(ECO_DIR)/final.def --lef $(TILE_LEF)

cell-mix-eco: $(ECO_DIR)/final.odb
	@$(PYTHON) scripts/cell_mix.py --name cell_mix_$(ECO_NAME) --def $(ECO_DIR)/final.def \
		--lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)

# FOUR-STATE RESET CHECK
# As xcheck-top, with the ECO's routed netlist and the tile's, and the log in
# the ECO's checks folder.
xcheck-eco: CHECKS = $(ECO_CHECKS)
xcheck-eco: $(ECO_CHECKS)/final_sim.v $(ECO_CHECKS)/psu_tile_sim.v | $(ECO_SRC)/design.json
	@$(call xcheck_run,$(firstword $(ECO_RTL)) $(SIM_MODELS) $^ $(CELL_MODELS),eco)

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

sram-margin-eco:
	@$(PYTHON) scripts/sram_margin.py --signoff $(ECO_SIGNOFF) -o $(ECO_REPORTS)/sram_margin.rst
