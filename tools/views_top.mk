# TOP TIMING AND ABSTRACT VIEWS
# The chip integration places and times the whole block from these. They are
# written one corner a session, with the tile's view of the same corner, on
# the parasitics of the top's sign-off run, which must come first.
psu_VIEW_SDC = constraints/psu.shift.sdc
psu_VIEW_MODE = shift
psu_VIEW_SPEF = $(BUILD)/signoff/psu/parasitics
psu_VIEWS = $(addprefix $(BUILD)/psu/views/psu,.lef _ss.lib _ff.lib _tt.lib)

.PHONY: views-top check-views-top check-views-top-bad

views-top: $(psu_VIEWS)

$(BUILD)/psu/views/views.md5: FORCE | $(BUILD)/psu/final.odb $(psu_tile_VIEWS)
	@test -f $(psu_VIEW_SPEF)/SS.spef || { echo "no parasitics in $(psu_VIEW_SPEF): run the top's sign-off first"; exit 1; }
	@$(call stamp,$@,$(BUILD)/psu/final.odb $(addprefix $(psu_VIEW_SPEF)/,SS.spef FF.spef TT.spef) \
		flow/psu/views.tcl $(psu_VIEW_SDC) $(addprefix $(TILE_VIEWS)/psu_tile,_ss.lib _ff.lib _tt.lib) \
		$(flow_common) tools/views_top.mk)

$(psu_VIEWS) &: $(BUILD)/psu/views/views.md5
	mkdir -p $(BUILD)/psu/logs && \
	$(foreach corner,SS FF TT,BUILD_DIR=$(BUILD)/psu CORNER=$(corner) VIEW_SOURCE=final \
		VIEW_SDC=$(psu_VIEW_SDC) VIEW_SPEF=$(psu_VIEW_SPEF)/$(corner).spef THREADS=$(THREADS) \
		$(LAYOUT_TOOL) -exit flow/psu/views.tcl > $(BUILD)/psu/logs/views_$(corner).log 2>&1 \
	|| { tail -n 20 $(BUILD)/psu/logs/views_$(corner).log; exit 1; };) true

# VIEW CHECK
# Each view against the top's sign-off timing in the mode that the views are
# written from, at the view's own corner.
SIGNOFF_TOP = $(BUILD)/signoff/psu
VIEW_CHECK_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

check-views-top: $(psu_VIEWS)
	@$(PYTHON) scripts/check_views.py --views $(BUILD)/psu/views --timing $(SIGNOFF_TOP)/timing \
		--liberty $(VIEW_CHECK_LIBERTY) --mode $(psu_VIEW_MODE) --corners SS TT FF

# The bad input is the slow view copied under the fast name, the fault of a
# session with several corners loaded. The check must fail on its FF corner.
check-views-top-bad: $(psu_VIEWS)
	@rm -rf $(CHECKS)/views_bad && mkdir -p $(CHECKS)/views_bad
	@cp $(BUILD)/psu/views/psu_ss.lib $(CHECKS)/views_bad/psu_ss.lib
	@sed 's/^library (psu_ss)/library (psu_ff)/' $(BUILD)/psu/views/psu_ss.lib > $(CHECKS)/views_bad/psu_ff.lib
	@$(PYTHON) scripts/check_views.py --views $(CHECKS)/views_bad --timing $(SIGNOFF_TOP)/timing \
		--liberty $(VIEW_CHECK_LIBERTY) --mode $(psu_VIEW_MODE) --corners SS FF
